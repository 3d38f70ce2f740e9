name,figure,value
kernite_rqt,bench_ctu_cycles,6144
kernite_rqt,bench_tu4_latency_cycles,23
kernite_rqt,cell_area_um2,9313.97
kernite_rqt,core_area_um2,23536.3
kernite_rqt,die_area_um2,24965.4
kernite_rqt,excepted_endpoints,0
kernite_rqt,exceptions,2
kernite_rqt,hold_slack_ns,0.009619
kernite_rqt,period_ns,1
kernite_rqt,power_mw,92.486
kernite_rqt,setup_slack_ns,0.043953
kernite_rqt,synth_cells,56849
kernite_rqt,timed_endpoints,40020
kernite_rqt,wire_length_um,351996
kernite_rqt_8k,bench_ctu_cycles,3100
kernite_rqt_8k,bench_tu4_latency_cycles,23
kernite_rqt_8k,cell_area_um2,10651.7
kernite_rqt_8k,core_area_um2,25558.2
kernite_rqt_8k,die_area_um2,27046.2
kernite_rqt_8k,excepted_endpoints,0
kernite_rqt_8k,exceptions,2
kernite_rqt_8k,hold_slack_ns,0.010117
kernite_rqt_8k,period_ns,1
kernite_rqt_8k,power_mw,103.891
kernite_rqt_8k,setup_slack_ns,0.066988
kernite_rqt_8k,synth_cells,62916
kernite_rqt_8k,timed_endpoints,42088
kernite_rqt_8k,wire_length_um,410733
kernite_rqt_8k_1200,bench_ctu_cycles,3100
kernite_rqt_8k_1200,bench_tu4_latency_cycles,23
kernite_rqt_8k_1200,cell_area_um2,10818.5
kernite_rqt_8k_1200,core_area_um2,25558.2
kernite_rqt_8k_1200,die_area_um2,27046.2
kernite_rqt_8k_1200,excepted_endpoints,0
kernite_rqt_8k_1200,exceptions,2
kernite_rqt_8k_1200,hold_slack_ns,0.006903
kernite_rqt_8k_1200,period_ns,0.833
kernite_rqt_8k_1200,power_mw,126.35
kernite_rqt_8k_1200,setup_slack_ns,0.002762
kernite_rqt_8k_1200,synth_cells,64017
kernite_rqt_8k_1200,timed_endpoints,42488
kernite_rqt_8k_1200,wire_length_um,413903
kernite_rqt_8k_eco1,bench_ctu_cycles,3100
kernite_rqt_8k_eco1,bench_tu4_latency_cycles,23
kernite_rqt_8k_eco1,cell_area_um2,10689.7
kernite_rqt_8k_eco1,core_area_um2,25558.2
kernite_rqt_8k_eco1,die_area_um2,27046.2
kernite_rqt_8k_eco1,excepted_endpoints,0
kernite_rqt_8k_eco1,exceptions,2
kernite_rqt_8k_eco1,hold_slack_ns,0.010271
kernite_rqt_8k_eco1,period_ns,1
kernite_rqt_8k_eco1,power_mw,103.97
kernite_rqt_8k_eco1,setup_slack_ns,0.058945
kernite_rqt_8k_eco1,synth_cells,63157
kernite_rqt_8k_eco1,timed_endpoints,42344
kernite_rqt_8k_eco1,wire_length_um,413254
kernite_rqt_8k_eco2,bench_ctu_cycles,3100
kernite_rqt_8k_eco2,bench_tu4_latency_cycles,23
kernite_rqt_8k_eco2,cell_area_um2,10777
kernite_rqt_8k_eco2,core_area_um2,25558.2
kernite_rqt_8k_eco2,die_area_um2,27046.2
kernite_rqt_8k_eco2,excepted_endpoints,0
kernite_rqt_8k_eco2,exceptions,2
kernite_rqt_8k_eco2,hold_slack_ns,0.008618
kernite_rqt_8k_eco2,period_ns,1
kernite_rqt_8k_eco2,power_mw,104.213
kernite_rqt_8k_eco2,setup_slack_ns,0.011147
kernite_rqt_8k_eco2,synth_cells,64119
kernite_rqt_8k_eco2,timed_endpoints,42618
kernite_rqt_8k_eco2,wire_length_um,411902
kernite_rqt_8k_lp,bench_ctu_cycles,3100
kernite_rqt_8k_lp,bench_tu4_latency_cycles,23
kernite_rqt_8k_lp,cell_area_um2,10744.7
kernite_rqt_8k_lp,core_area_um2,25558.2
kernite_rqt_8k_lp,die_area_um2,27046.2
kernite_rqt_8k_lp,excepted_endpoints,0
kernite_rqt_8k_lp,exceptions,2
kernite_rqt_8k_lp,hold_slack_ns,0.013374
kernite_rqt_8k_lp,period_ns,1
kernite_rqt_8k_lp,power_mw,89.7877
kernite_rqt_8k_lp,setup_slack_ns,0.067556
kernite_rqt_8k_lp,synth_cells,59959
kernite_rqt_8k_lp,timed_endpoints,42814
kernite_rqt_8k_lp,wire_length_um,404191
kernite_rqt_8k_spares,bench_ctu_cycles,3100
kernite_rqt_8k_spares,bench_tu4_latency_cycles,23
kernite_rqt_8k_spares,cell_area_um2,10777
kernite_rqt_8k_spares,core_area_um2,25558.2
kernite_rqt_8k_spares,die_area_um2,27046.2
kernite_rqt_8k_spares,excepted_endpoints,0
kernite_rqt_8k_spares,exceptions,2
kernite_rqt_8k_spares,hold_slack_ns,0.011016
kernite_rqt_8k_spares,period_ns,1
kernite_rqt_8k_spares,power_mw,104.212
kernite_rqt_8k_spares,setup_slack_ns,0.076373
kernite_rqt_8k_spares,synth_cells,63260
kernite_rqt_8k_spares,timed_endpoints,42612
kernite_rqt_8k_spares,wire_length_um,411495
kernite_rqt_eco1,bench_ctu_cycles,6144
kernite_rqt_eco1,bench_tu4_latency_cycles,23
kernite_rqt_eco1,cell_area_um2,9353.61
kernite_rqt_eco1,core_area_um2,23536.3
kernite_rqt_eco1,die_area_um2,24965.4
kernite_rqt_eco1,excepted_endpoints,0
kernite_rqt_eco1,exceptions,2
kernite_rqt_eco1,hold_slack_ns,0.007662
kernite_rqt_eco1,period_ns,1
kernite_rqt_eco1,power_mw,92.5644
kernite_rqt_eco1,setup_slack_ns,0.043953
kernite_rqt_eco1,synth_cells,57819
kernite_rqt_eco1,timed_endpoints,40276
kernite_rqt_eco1,wire_length_um,354317
