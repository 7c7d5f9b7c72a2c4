# qrd congestion probe

source flow/settings.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $::env(PROBE_DB)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route again with a larger pin-access reserve on M2 to M5; the edges that overflow then show where the layout is tight.
foreach {layers adjustment} $routing_adjustments {
  if {$adjustment > 0} {
    set adjustment $::env(PROBE_RESERVE)
  }
  set_global_routing_layer_adjustment $layers $adjustment
}
set overflow [route_overflow probe]
puts "route: overflow $overflow with a reserve of $::env(PROBE_RESERVE) on M2 to M5"
