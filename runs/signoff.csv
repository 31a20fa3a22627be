name,figure,value
txu_front,bench_cycles_per_quad,1.921
txu_front,bench_peak2_cycles_per_quad,1.005
txu_front,bench_peak4_cycles_per_quad,2.01
txu_front,bench_peak_cycles_per_quad,1.005
txu_front,cell_area_um2,9146.3
txu_front,core_area_um2,11354.9
txu_front,die_area_um2,11882.1
txu_front,excepted_endpoints,0
txu_front,exceptions,2
txu_front,hold_slack_ns,0.005587
txu_front,period_ns,1
txu_front,power_mw,13.4997
txu_front,setup_slack_ns,0.032897
txu_front,synth_cells,48098
txu_front,timed_endpoints,44348
txu_front,wire_length_um,340630
