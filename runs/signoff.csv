name,figure,value
txu_front,cell_area_um2,9049.41
txu_front,core_area_um2,11354.9
txu_front,die_area_um2,11882.1
txu_front,hold_slack_ns,0.006292
txu_front,period_ns,1
txu_front,power_mw,13.2853
txu_front,setup_slack_ns,0.028561
txu_front,synth_cells,47967
txu_front,wire_length_um,327583
