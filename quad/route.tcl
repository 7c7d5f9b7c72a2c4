# Trial top qrd_quad: global and detailed routing of the top's nets in the channels

source flow/settings.tcl
source quad/settings.tcl
source quad/kit.tcl
set out $::env(QUAD_DIR)

read_db $out/quad_2_clock.odb
read_sdc $::env(QUAD_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $quad_clock_layer
set_wire_rc -signal -layer $quad_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $quad_signal_layers -clock $quad_clock_layers

# The abstract closes M1 to M7 over every instance, so the nets run in the channels only.
set overflow [route_overflow quad]
puts "route: overflow $overflow after global routing of the top"
if {$overflow > 0} {
  error "route: the top's global route overflows by $overflow"
}
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "timing: %s setup wns %.1f ps, hold wns %.1f ps, global route" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

detailed_route -output_drc $out/reports/quad_drc.rpt -droute_time_limit $quad_route_time_limit -verbose 1
set markers [mend_route]
set opens [count_wiring_faults]
puts "route: $markers router violations, $opens wiring faults after detailed routing of the top"
write_db $out/quad_3_route.odb
if {$markers > 0 || $opens > 0} {
  error "route: $markers router violations and $opens wiring faults are left in the top"
}
