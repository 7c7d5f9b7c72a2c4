name,figure,value
qrd,bench_cycles_per_decomposition,96
qrd,cell_area_um2,8792.44
qrd,core_area_um2,19534.3
qrd,die_area_um2,20787
qrd,excepted_endpoints,0
qrd,exceptions,1
qrd,hold_slack_ns,0.008492
qrd,period_ns,0.94
qrd,power_mw,58.0893
qrd,setup_slack_ns,0.031448
qrd,synth_cells,54318
qrd,timed_endpoints,36998
qrd,wire_length_um,518187
qrd_eco1,bench_cycles_per_decomposition,96
qrd_eco1,cell_area_um2,8798.26
qrd_eco1,core_area_um2,19534.3
qrd_eco1,die_area_um2,20787
qrd_eco1,excepted_endpoints,0
qrd_eco1,exceptions,1
qrd_eco1,hold_slack_ns,0.008492
qrd_eco1,period_ns,0.94
qrd_eco1,power_mw,58.1061
qrd_eco1,setup_slack_ns,0.031447
qrd_eco1,synth_cells,54242
qrd_eco1,timed_endpoints,37048
qrd_eco1,wire_length_um,518668
