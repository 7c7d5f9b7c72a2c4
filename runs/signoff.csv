name,figure,value
qrd,bench_cycles_per_decomposition,96
qrd,cell_area_um2,8734.12
qrd,core_area_um2,19534.3
qrd,die_area_um2,20787
qrd,excepted_endpoints,0
qrd,exceptions,1
qrd,hold_slack_ns,0.008827
qrd,period_ns,0.94
qrd,power_mw,58.0726
qrd,setup_slack_ns,0.022801
qrd,synth_cells,54242
qrd,timed_endpoints,37318
qrd,wire_length_um,485033
qrd_eco2,bench_cycles_per_decomposition,96
qrd_eco2,cell_area_um2,8734.12
qrd_eco2,core_area_um2,19534.3
qrd_eco2,die_area_um2,20787
qrd_eco2,excepted_endpoints,0
qrd_eco2,exceptions,1
qrd_eco2,hold_slack_ns,0.008827
qrd_eco2,period_ns,0.94
qrd_eco2,power_mw,58.0786
qrd_eco2,setup_slack_ns,0.022801
qrd_eco2,synth_cells,53766
qrd_eco2,timed_endpoints,37324
qrd_eco2,wire_length_um,485925
