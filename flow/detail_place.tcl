# qrd detailed placement

source flow/settings.tcl
source flow/spares.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/3_spare_cells.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer every port, constrained or not, because sign-off wants a cell at each one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair slew, load and fanout, the scan enable tree among them
repair_design
foreach vt $vt_flavours {
  repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_$vt/L
  repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_$vt/H
}

# Close setup left after global placement.
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the supplies and stop on any supply pin that is still open.
global_connect
check_supplies

# timing after detailed placement
estimate_parasitics -placement
report_timing_summary $out/reports/4_detail_place

check_spares 4_detail_place $out/spares.txt
write_db $out/4_detail_place.odb
