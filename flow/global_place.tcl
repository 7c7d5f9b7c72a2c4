# qrd global placement

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/2_3_scan.odb
read_constraints $::env(SDC)
check_constraints $out/reports/3_constraints.rpt
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Cap the cell density round the inner corners of the column memories while the cells spread. The memories block M2
# to M4, the read data of the north pair leaves at these corners, and the crossbar's nets turn round them, so at the
# placement density their routes used up the pin-access reserve there.
set caps {}
foreach box [column_corners] {
  lappend caps [create_blockage -region $box -max_density $corner_density]
  puts [format "floorplan: corner %.1f %.1f %.1f %.1f held to %d%% density in global placement" {*}$box $corner_density]
}

set options {}
if {$placement_routability} {
  lappend options -routability_driven
}
global_placement -timing_driven {*}$options -density $placement_density -random_seed $placement_seed

# Lift the caps, so that legalization and repair see only the halos and strips.
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# timing at global placement
estimate_parasitics -placement
report_timing_summary $out/reports/3_global_place

write_db $out/3_global_place.odb
