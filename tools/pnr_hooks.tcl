# Layout hooks

# Global route with overflow allowed, so that the congestion report is written, and return the overflow. The router's
# GRT-9010 note tells whether every overflowing edge still has free tracks beyond the pin-access reserve. With mode
# incremental it closes a session opened by global_route -start_incremental and reroutes only the nets that changed.
proc route_overflow {label {mode full}} {
  # The router writes the report only when some edge overflows, so drop the last run's first.
  set report $::out/reports/6_congestion_$label.rpt
  file delete -force $report
  if {$mode eq "incremental"} {
    set options {-end_incremental}
  } else {
    set options [list -congestion_iterations $::route_congestion_iterations]
  }
  with_output_to_variable messages {
    global_route {*}$options -allow_congestion -congestion_report_file $report -verbose
  }
  puts -nonewline $messages
  set overflow ""
  set ::overflow_within_tracks 0
  foreach line [split $messages \n] {
    regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
    if {[regexp {GRT-9010\].*all have free tracks} $line]} {
      set ::overflow_within_tracks 1
    }
  }
  if {$overflow eq ""} {
    error "route: the global router printed no congestion total"
  }
  return $overflow
}

# Mend the markers that detailed routing leaves, and return the count left.
proc mend_route {} {
  return [finish_route]
}

# Count opens, dead ends and rings in the wiring.
proc count_wiring_faults {} {
  return [check_wiring]
}

# Repair hold only at the endpoints under the margin. Without the option the repair also pads endpoints that already
# meet it, and on the routed design it added 673 buffers for 59 such endpoints.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Time the inputs of a gate one by one, as sign-off's timer does. By default the layout tool times inputs that carry
# one signal as switching together, which in the flat top moved one full adder's carry arc by 12 ps between two
# identical instances whose clocks differed by 0.4 ps.
proc time_inputs_one_by_one {} {
  set_joint_inputs 0
}
