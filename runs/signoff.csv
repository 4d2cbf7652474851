name,figure,value
cpe_exchange,bench_pass_cycles,304
cpe_exchange,cell_area_um2,578.753
cpe_exchange,core_area_um2,4665.83
cpe_exchange,die_area_um2,4838.23
cpe_exchange,excepted_endpoints,0
cpe_exchange,exceptions,4
cpe_exchange,hold_slack_ns,0.008805
cpe_exchange,period_ns,1.176
cpe_exchange,power_mw,11.3987
cpe_exchange,setup_slack_ns,0.010804
cpe_exchange,synth_cells,3537
cpe_exchange,timed_endpoints,3352
cpe_exchange,wire_length_um,34315.1
cpe_lane,bench_pass_cycles,304
cpe_lane,synth_cells,29442
felting_cpe,bench_pass_cycles,304
