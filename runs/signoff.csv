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
