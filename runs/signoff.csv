name,figure,value
cpe_exchange,bench_pass_cycles,304
cpe_exchange,cell_area_um2,573.504
cpe_exchange,core_area_um2,3674.86
cpe_exchange,die_area_um2,3813.66
cpe_exchange,excepted_endpoints,0
cpe_exchange,exceptions,4
cpe_exchange,hold_slack_ns,0.00923
cpe_exchange,period_ns,1.176
cpe_exchange,power_mw,11.3858
cpe_exchange,setup_slack_ns,0.055703
cpe_exchange,synth_cells,3537
cpe_exchange,timed_endpoints,3352
cpe_exchange,wire_length_um,29643.2
cpe_lane,bench_pass_cycles,304
cpe_lane,cell_area_um2,3796.14
cpe_lane,core_area_um2,12178.6
cpe_lane,die_area_um2,12373.2
cpe_lane,excepted_endpoints,0
cpe_lane,exceptions,4
cpe_lane,hold_slack_ns,0.005991
cpe_lane,period_ns,1.176
cpe_lane,power_mw,17.7139
cpe_lane,setup_slack_ns,0.007451
cpe_lane,synth_cells,29442
cpe_lane,timed_endpoints,10472
cpe_lane,wire_length_um,329875
felting_cpe,bench_pass_cycles,304
felting_cpe,cell_area_um2,2514.2
felting_cpe,core_area_um2,67259.3
felting_cpe,die_area_um2,67417.9
felting_cpe,excepted_endpoints,0
felting_cpe,exceptions,4
felting_cpe,hold_slack_ns,0.004507
felting_cpe,period_ns,1.176
felting_cpe,power_mw,86.5668
felting_cpe,setup_slack_ns,0.047125
felting_cpe,synth_cells,15474
felting_cpe,timed_endpoints,11096
felting_cpe,wire_length_um,292326
