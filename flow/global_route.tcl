# qrd global routing

source flow/settings.tcl
source flow/spares.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/5_clock_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# The link warnings of the fast libraries come with the first timing, so time once before the constraints are read.
estimate_parasitics -placement
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Route signals on M2 to M7 and keep M8 and M9 for the supply straps.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep a quarter of M2 to M5 back for pin access, and nothing of M6 and M7, which reach no cell pin. Over the register
# files these are the only free layers, and the nets around the south column macros overflow them with any reserve.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route, accepting overflow so that the congestion report is written, and stop below if any is left.
set overflow [route_overflow first]
puts "route: overflow $overflow after the first global route"

# Repair timing on the routed wires, then reroute the nets that the repair changed. Routing everything again from the
# start left the fast grade one track over the reserve on an edge that the first route had kept clear.
estimate_parasitics -global_routing
puts "route: before repair"
report_timing_summary $out/reports/6_global_route_before_repair
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
check_supplies
set overflow [route_overflow final incremental]
puts "route: overflow $overflow after repair"

# ASAP7's technology LEF has no antenna rules, so this check finds nothing, and no diode cell is needed.
set antennas [check_antennas -report_file $out/reports/6_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $out/reports/6_antennas.rpt]
}
puts "route: $antennas antenna violations"

estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "timing: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_timing_summary $out/reports/6_global_route
check_spares 6_global_route $out/spares.txt

# Stop ahead of detailed routing on any overflow. Keep that database under another name, so that make does not take it
# for the stage's result.
if {$overflow > 0} {
  write_db $out/6_global_route_overflow.odb
  error "route: global routing leaves $overflow tracks of overflow, so detailed routing is not started"
}
write_db $out/6_global_route.odb
