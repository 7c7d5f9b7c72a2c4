name,figure,value
qrd,bench_cycles_per_decomposition,96
qrd,cell_area_um2,8791.65
qrd,core_area_um2,19534.3
qrd,die_area_um2,20787
qrd,excepted_endpoints,0
qrd,exceptions,1
qrd,hold_slack_ns,0.008251
qrd,period_ns,0.94
qrd,power_mw,58.3382
qrd,setup_slack_ns,0.02556
qrd,synth_cells,54445
qrd,timed_endpoints,37823
qrd,wire_length_um,456196
qrd_1g2,bench_cycles_per_decomposition,96
qrd_1g2,cell_area_um2,9204.11
qrd_1g2,core_area_um2,19534.3
qrd_1g2,die_area_um2,20787
qrd_1g2,excepted_endpoints,0
qrd_1g2,exceptions,1
qrd_1g2,hold_slack_ns,0.008522
qrd_1g2,period_ns,0.833
qrd_1g2,power_mw,64.6649
qrd_1g2,setup_slack_ns,0.015493
qrd_1g2,synth_cells,56701
qrd_1g2,timed_endpoints,37823
qrd_1g2,wire_length_um,452682
qrd_compact,bench_cycles_per_decomposition,96
qrd_compact,cell_area_um2,8800.01
qrd_compact,core_area_um2,18620.8
qrd_compact,die_area_um2,19844.4
qrd_compact,excepted_endpoints,0
qrd_compact,exceptions,1
qrd_compact,hold_slack_ns,0.008559
qrd_compact,period_ns,0.94
qrd_compact,power_mw,58.3468
qrd_compact,setup_slack_ns,0.03012
qrd_compact,synth_cells,54445
qrd_compact,timed_endpoints,37823
qrd_compact,wire_length_um,461551
