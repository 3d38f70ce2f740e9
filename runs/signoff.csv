name,figure,value
kernite_rqt,bench_ctu_cycles,6144
kernite_rqt,bench_tu4_latency_cycles,23
kernite_rqt,cell_area_um2,9315.99
kernite_rqt,core_area_um2,23536.3
kernite_rqt,die_area_um2,24965.4
kernite_rqt,excepted_endpoints,0
kernite_rqt,exceptions,2
kernite_rqt,hold_slack_ns,0.009611
kernite_rqt,period_ns,1
kernite_rqt,power_mw,92.4912
kernite_rqt,setup_slack_ns,0.043953
kernite_rqt,synth_cells,56853
kernite_rqt,timed_endpoints,40020
kernite_rqt,wire_length_um,352289
kernite_rqt_8k,bench_ctu_cycles,3100
kernite_rqt_8k,bench_tu4_latency_cycles,23
kernite_rqt_8k,cell_area_um2,10653.7
kernite_rqt_8k,core_area_um2,25558.2
kernite_rqt_8k,die_area_um2,27046.2
kernite_rqt_8k,excepted_endpoints,0
kernite_rqt_8k,exceptions,2
kernite_rqt_8k,hold_slack_ns,0.009929
kernite_rqt_8k,period_ns,1
kernite_rqt_8k,power_mw,103.896
kernite_rqt_8k,setup_slack_ns,0.066988
kernite_rqt_8k,synth_cells,62920
kernite_rqt_8k,timed_endpoints,42088
kernite_rqt_8k,wire_length_um,411029
kernite_rqt_8k_1200,bench_ctu_cycles,3100
kernite_rqt_8k_1200,bench_tu4_latency_cycles,23
kernite_rqt_8k_1200,cell_area_um2,10820.5
kernite_rqt_8k_1200,core_area_um2,25558.2
kernite_rqt_8k_1200,die_area_um2,27046.2
kernite_rqt_8k_1200,excepted_endpoints,0
kernite_rqt_8k_1200,exceptions,2
kernite_rqt_8k_1200,hold_slack_ns,0.006901
kernite_rqt_8k_1200,period_ns,0.833
kernite_rqt_8k_1200,power_mw,126.356
kernite_rqt_8k_1200,setup_slack_ns,0.002233
kernite_rqt_8k_1200,synth_cells,64021
kernite_rqt_8k_1200,timed_endpoints,42488
kernite_rqt_8k_1200,wire_length_um,414197
kernite_rqt_8k_eco1,bench_ctu_cycles,3100
kernite_rqt_8k_eco1,bench_tu4_latency_cycles,23
kernite_rqt_8k_eco1,cell_area_um2,10691.7
kernite_rqt_8k_eco1,core_area_um2,25558.2
kernite_rqt_8k_eco1,die_area_um2,27046.2
kernite_rqt_8k_eco1,excepted_endpoints,0
kernite_rqt_8k_eco1,exceptions,2
kernite_rqt_8k_eco1,hold_slack_ns,0.010185
kernite_rqt_8k_eco1,period_ns,1
kernite_rqt_8k_eco1,power_mw,103.975
kernite_rqt_8k_eco1,setup_slack_ns,0.058497
kernite_rqt_8k_eco1,synth_cells,63161
kernite_rqt_8k_eco1,timed_endpoints,42344
kernite_rqt_8k_eco1,wire_length_um,413541
kernite_rqt_8k_eco2,bench_ctu_cycles,3100
kernite_rqt_8k_eco2,bench_tu4_latency_cycles,23
kernite_rqt_8k_eco2,cell_area_um2,10779
kernite_rqt_8k_eco2,core_area_um2,25558.2
kernite_rqt_8k_eco2,die_area_um2,27046.2
kernite_rqt_8k_eco2,excepted_endpoints,0
kernite_rqt_8k_eco2,exceptions,2
kernite_rqt_8k_eco2,hold_slack_ns,0.011011
kernite_rqt_8k_eco2,period_ns,1
kernite_rqt_8k_eco2,power_mw,104.218
kernite_rqt_8k_eco2,setup_slack_ns,0.010431
kernite_rqt_8k_eco2,synth_cells,64123
kernite_rqt_8k_eco2,timed_endpoints,42618
kernite_rqt_8k_eco2,wire_length_um,412186
kernite_rqt_8k_lp,bench_ctu_cycles,3100
kernite_rqt_8k_lp,bench_tu4_latency_cycles,23
kernite_rqt_8k_lp,cell_area_um2,10746.7
kernite_rqt_8k_lp,core_area_um2,25558.2
kernite_rqt_8k_lp,die_area_um2,27046.2
kernite_rqt_8k_lp,excepted_endpoints,0
kernite_rqt_8k_lp,exceptions,2
kernite_rqt_8k_lp,hold_slack_ns,0.013374
kernite_rqt_8k_lp,period_ns,1
kernite_rqt_8k_lp,power_mw,89.793
kernite_rqt_8k_lp,setup_slack_ns,0.067556
kernite_rqt_8k_lp,synth_cells,59963
kernite_rqt_8k_lp,timed_endpoints,42814
kernite_rqt_8k_lp,wire_length_um,404479
kernite_rqt_8k_spares,bench_ctu_cycles,3100
kernite_rqt_8k_spares,bench_tu4_latency_cycles,23
kernite_rqt_8k_spares,cell_area_um2,10779
kernite_rqt_8k_spares,core_area_um2,25558.2
kernite_rqt_8k_spares,die_area_um2,27046.2
kernite_rqt_8k_spares,excepted_endpoints,0
kernite_rqt_8k_spares,exceptions,2
kernite_rqt_8k_spares,hold_slack_ns,0.011016
kernite_rqt_8k_spares,period_ns,1
kernite_rqt_8k_spares,power_mw,104.217
kernite_rqt_8k_spares,setup_slack_ns,0.076373
kernite_rqt_8k_spares,synth_cells,63264
kernite_rqt_8k_spares,timed_endpoints,42612
kernite_rqt_8k_spares,wire_length_um,411778
kernite_rqt_eco1,bench_ctu_cycles,6144
kernite_rqt_eco1,bench_tu4_latency_cycles,23
kernite_rqt_eco1,cell_area_um2,9355.64
kernite_rqt_eco1,core_area_um2,23536.3
kernite_rqt_eco1,die_area_um2,24965.4
kernite_rqt_eco1,excepted_endpoints,0
kernite_rqt_eco1,exceptions,2
kernite_rqt_eco1,hold_slack_ns,0.00767
kernite_rqt_eco1,period_ns,1
kernite_rqt_eco1,power_mw,92.5696
kernite_rqt_eco1,setup_slack_ns,0.042972
kernite_rqt_eco1,synth_cells,57823
kernite_rqt_eco1,timed_endpoints,40276
kernite_rqt_eco1,wire_length_um,354608
