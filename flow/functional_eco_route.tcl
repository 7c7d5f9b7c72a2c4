# qrd functional ECO: detailed routing of the touched nets

source flow/settings.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/eco_3_global_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Fill the rows again in every flavour, as the main flow does.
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

# Route the nets without wires among the others, and mend what the router leaves.
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set markers [mend_route]
set opens [count_wiring_faults]
puts "route: $markers router violations, $opens wiring faults after the ECO's detailed routing"

write_db $out/7_detail_route.odb
if {$markers > 0 || $opens > 0} {
  error "route: $markers router violations and $opens wiring faults are left after the ECO"
}
