# qrd post-route ECO

source flow/settings.tcl
source flow/spares.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/7_detail_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Time the routed design on its extracted wires at both corners.
read_spef $out/eco/7_detail_route.spef
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(SDC)

foreach corner {SS FF} {
  puts [format "timing: before %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay min -corner FF -group_path_count 10 -format end > $out/reports/7_eco_hold_before.rpt
report_checks -path_delay min -corner FF -fields {slew cap input_pins} -digits 1 > $out/reports/7_eco_hold_path_before.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -format end > $out/reports/7_eco_setup_before.rpt
set setup_short [expr {[worst_slack -max -corner SS] < $setup_margin}]
set hold_short [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF]) < $eco_hold_margin}]
set limits_short [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

# Pass the database on unchanged when both corners already meet the ECO's margins and every limit.
if {!$setup_short && !$hold_short && !$limits_short} {
  puts "eco: nothing to repair, setup and hold meet their margins, 7_detail_route.odb passed on unchanged"
  file copy -force $out/7_detail_route.odb $out/7_eco.odb
  exit
}

# Note every logic cell and its master, to find what the repair adds and resizes.
remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair slew and load with a margin, setup at SS if it misses, then hold at both corners where an endpoint misses the
# ECO's margin.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {$setup_short} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
repair_hold_missed $eco_hold_margin

# Sort the cells into new, resized and unchanged ones.
set added {}
set resized {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - [llength $added])}]
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"

# List each new cell with the pins that it drives, and each resized cell with its masters.
set channel [open $out/reports/7_eco_cells.rpt w]
foreach inst $added {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  puts $channel "added [$inst getName] [[$inst getMaster] getName] drives $loads"
}
foreach inst $resized {
  puts $channel "resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
}
close $channel

# Legalize only the new and resized cells, with every other cell held where it is.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net that reaches a new or resized cell, so that only these are routed again.
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Fill the rows again and route the touched nets among the others.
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
detailed_route -output_drc $out/reports/7_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set markers [mend_route]
set opens [count_wiring_faults]
puts "route: $markers router violations, $opens wiring faults after the ECO's detailed routing"

check_spares 7_eco $out/spares.txt
write_db $out/7_eco.odb
if {$markers > 0 || $opens > 0} {
  error "route: $markers router violations and $opens wiring faults are left after the ECO"
}
