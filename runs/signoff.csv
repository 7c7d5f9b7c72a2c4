name,figure,value
qrd,bench_cycles_per_decomposition,96
qrd,cell_area_um2,8801.25
qrd,core_area_um2,19534.3
qrd,die_area_um2,20787
qrd,excepted_endpoints,0
qrd,exceptions,1
qrd,hold_slack_ns,0.008557
qrd,period_ns,0.94
qrd,power_mw,58.3741
qrd,setup_slack_ns,0.028661
qrd,synth_cells,54445
qrd,timed_endpoints,37823
qrd,wire_length_um,451344
qrd_1g2,bench_cycles_per_decomposition,96
qrd_1g2,cell_area_um2,9261.67
qrd_1g2,core_area_um2,19534.3
qrd_1g2,die_area_um2,20787
qrd_1g2,excepted_endpoints,0
qrd_1g2,exceptions,1
qrd_1g2,hold_slack_ns,0.008822
qrd_1g2,period_ns,0.833
qrd_1g2,power_mw,64.7899
qrd_1g2,setup_slack_ns,0.015315
qrd_1g2,synth_cells,56701
qrd_1g2,timed_endpoints,37823
qrd_1g2,wire_length_um,457746
qrd_compact,bench_cycles_per_decomposition,96
qrd_compact,cell_area_um2,8774.27
qrd_compact,core_area_um2,18620.8
qrd_compact,die_area_um2,19844.4
qrd_compact,excepted_endpoints,0
qrd_compact,exceptions,1
qrd_compact,hold_slack_ns,0.008622
qrd_compact,period_ns,0.94
qrd_compact,power_mw,58.1466
qrd_compact,setup_slack_ns,0.027518
qrd_compact,synth_cells,54445
qrd_compact,timed_endpoints,37823
qrd_compact,wire_length_um,461541
