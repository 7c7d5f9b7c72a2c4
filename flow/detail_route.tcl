# qrd detailed routing

source flow/settings.tcl
source flow/spares.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/6_global_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# The link warnings of the fast libraries come with the first timing, so time once before the constraints are read.
estimate_parasitics -global_routing
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fill the rows ahead of routing, so that the router sees the decap cells and their supply pins. Each threshold
# flavour has its own implant, so the fill cells are taken in every flavour.
set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Route and mend what the router leaves. A time limit ends a run that does not converge.
detailed_route -output_drc $out/reports/7_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set markers [mend_route]
set opens [count_wiring_faults]
puts "route: $markers router violations, $opens wiring faults after detailed routing"

check_spares 7_detail_route $out/spares.txt
write_db $out/7_detail_route.odb
if {$markers > 0 || $opens > 0} {
  error "route: $markers router violations and $opens wiring faults are left"
}
