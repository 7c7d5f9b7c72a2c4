# qrd global placement

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/2_3_scan.odb
read_constraints $::env(SDC)
check_constraints $out/reports/3_constraints.rpt
source $platform/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# timing at global placement
estimate_parasitics -placement
report_timing_summary $out/reports/3_global_place

write_db $out/3_global_place.odb
