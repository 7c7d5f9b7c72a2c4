name,figure,value
qrd,bench_cycles_per_decomposition,96
qrd,cell_area_um2,9312.39
qrd,core_area_um2,19534.3
qrd,die_area_um2,20787
qrd,excepted_endpoints,0
qrd,exceptions,1
qrd,hold_slack_ns,0.008247
qrd,period_ns,0.94
qrd,power_mw,93.3837
qrd,setup_slack_ns,0.02441
qrd,synth_cells,61739
qrd,timed_endpoints,36950
qrd,wire_length_um,482606
