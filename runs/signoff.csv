name,figure,value
bayfield_txu,bench_cycles_per_quad,1.921
bayfield_txu,bench_head_wait_max,15
bayfield_txu,bench_peak2_cycles_per_quad,1.005
bayfield_txu,bench_peak4_cycles_per_quad,2.01
bayfield_txu,bench_peak_cycles_per_quad,1.005
bayfield_txu,cell_area_um2,14973.2
bayfield_txu,core_area_um2,73084.3
bayfield_txu,die_area_um2,75580.4
bayfield_txu,excepted_endpoints,5145
bayfield_txu,exceptions,15
bayfield_txu,hold_slack_ns,0.007285
bayfield_txu,multicycles,8
bayfield_txu,period_ns,1
bayfield_txu,power_mw,131.995
bayfield_txu,setup_slack_ns,0.023719
bayfield_txu,synth_cells,70631
bayfield_txu,timed_endpoints,83444
bayfield_txu,wire_length_um,1.32506e+06
bayfield_txu_rev_a1,bench_cycles_per_quad,1.921
bayfield_txu_rev_a1,bench_peak2_cycles_per_quad,1.005
bayfield_txu_rev_a1,bench_peak4_cycles_per_quad,2.01
bayfield_txu_rev_a1,bench_peak_cycles_per_quad,1.005
bayfield_txu_rev_a1,cell_area_um2,14845.3
bayfield_txu_rev_a1,core_area_um2,73084.3
bayfield_txu_rev_a1,die_area_um2,75580.4
bayfield_txu_rev_a1,excepted_endpoints,0
bayfield_txu_rev_a1,exceptions,2
bayfield_txu_rev_a1,hold_slack_ns,0.005715
bayfield_txu_rev_a1,period_ns,1
bayfield_txu_rev_a1,power_mw,131.938
bayfield_txu_rev_a1,setup_slack_ns,0.061961
bayfield_txu_rev_a1,synth_cells,70592
bayfield_txu_rev_a1,timed_endpoints,83444
bayfield_txu_rev_a1,wire_length_um,1.32506e+06
bayfield_txu_rev_b,bench_cycles_per_quad,1.895
bayfield_txu_rev_b,bench_head_wait_max,4
bayfield_txu_rev_b,bench_peak2_cycles_per_quad,1.005
bayfield_txu_rev_b,bench_peak4_cycles_per_quad,2.01
bayfield_txu_rev_b,bench_peak_cycles_per_quad,1.005
bayfield_txu_rev_b,cell_area_um2,14973.2
bayfield_txu_rev_b,core_area_um2,73084.3
bayfield_txu_rev_b,die_area_um2,75580.4
bayfield_txu_rev_b,excepted_endpoints,0
bayfield_txu_rev_b,exceptions,2
bayfield_txu_rev_b,hold_slack_ns,0.007285
bayfield_txu_rev_b,period_ns,1
bayfield_txu_rev_b,power_mw,132.399
bayfield_txu_rev_b,setup_slack_ns,0.023719
bayfield_txu_rev_b,synth_cells,70631
bayfield_txu_rev_b,timed_endpoints,83444
bayfield_txu_rev_b,wire_length_um,1.30703e+06
txu_front,bench_cycles_per_quad,1.921
txu_front,bench_head_wait_max,15
txu_front,bench_peak2_cycles_per_quad,1.005
txu_front,bench_peak4_cycles_per_quad,2.01
txu_front,bench_peak_cycles_per_quad,1.005
txu_front,cell_area_um2,8515.55
txu_front,core_area_um2,12625.1
txu_front,die_area_um2,13167.7
txu_front,excepted_endpoints,2290
txu_front,exceptions,6
txu_front,hold_slack_ns,0.007141
txu_front,multicycles,8
txu_front,period_ns,1
txu_front,power_mw,12.9798
txu_front,setup_slack_ns,0.023486
txu_front,synth_cells,47808
txu_front,timed_endpoints,44752
txu_front,wire_length_um,346999
txu_front_eco1,bench_cycles_per_quad,1.921
txu_front_eco1,bench_peak2_cycles_per_quad,1.005
txu_front_eco1,bench_peak4_cycles_per_quad,2.01
txu_front_eco1,bench_peak_cycles_per_quad,1.005
txu_front_eco1,cell_area_um2,8478.37
txu_front_eco1,core_area_um2,12663.6
txu_front_eco1,die_area_um2,13206.7
txu_front_eco1,excepted_endpoints,0
txu_front_eco1,exceptions,2
txu_front_eco1,hold_slack_ns,0.006953
txu_front_eco1,period_ns,1
txu_front_eco1,power_mw,12.9783
txu_front_eco1,setup_slack_ns,0.033209
txu_front_eco1,synth_cells,48189
txu_front_eco1,timed_endpoints,44754
txu_front_eco1,wire_length_um,351914
txu_front_rev_b,bench_cycles_per_quad,1.895
txu_front_rev_b,bench_head_wait_max,4
txu_front_rev_b,bench_peak2_cycles_per_quad,1.005
txu_front_rev_b,bench_peak4_cycles_per_quad,2.01
txu_front_rev_b,bench_peak_cycles_per_quad,1.005
txu_front_rev_b,cell_area_um2,8545.47
txu_front_rev_b,core_area_um2,12625.1
txu_front_rev_b,die_area_um2,13167.7
txu_front_rev_b,excepted_endpoints,2296
txu_front_rev_b,exceptions,6
txu_front_rev_b,hold_slack_ns,0.007141
txu_front_rev_b,multicycles,8
txu_front_rev_b,period_ns,1
txu_front_rev_b,power_mw,13.1665
txu_front_rev_b,setup_slack_ns,0.023832
txu_front_rev_b,synth_cells,47898
txu_front_rev_b,timed_endpoints,44764
txu_front_rev_b,wire_length_um,351068
