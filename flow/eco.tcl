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

# Where the level asks for it, give the paths from the chains' inputs eco_scan_in_hold_margin ps of hold beyond the
# ECO's margin. In a top timed flat the port budgets count from the instances' mean clock arrival with no common-path
# credit, so the derate of the top's tree falls on these paths: qrd_1g2's scan_in[7] read -1.86 ps at FF in the trial
# top against +10.4 ps alone (release 1.8 run record). The repair pads them; sign-off keeps the budgets as they are.
if {$eco_scan_in_hold_margin > 0} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$eco_scan_in_hold_margin}] [get_ports scan_in*]
  puts "eco: the chains' inputs get $eco_scan_in_hold_margin ps of hold beyond the margin"
}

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

# The flops' clock pins, each with the cell that drives its net, and the memories' clock pins.
set block [ord::get_db_block]
set flop_pins {}
set memory_pins {}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins $pin
  } else {
    dict set flop_pins $pin [driver_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  }
}
if {![dict size $flop_pins] || ![llength $memory_pins]} {
  error "eco: core_clk clocks [dict size $flop_pins] flops and [llength $memory_pins] memory pins"
}

# The flops' arrivals of core_clk's rising edge at a corner, midway between early and late as the clock check reads
# them, as {earliest_pin latest_pin earliest latest mean memory_low memory_high}, the memory pins against the flops'
# mean.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no arrival of core_clk at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}
proc clock_spread {corner} {
  set first ""
  set last ""
  set total 0.0
  foreach pin [dict keys $::flop_pins] {
    set time [clock_arrival $pin $corner]
    set total [expr {$total + $time}]
    if {$first eq "" || $time < $low} { lassign [list $pin $time] first low }
    if {$last eq "" || $time > $high} { lassign [list $pin $time] last high }
  }
  set mean [expr {$total / [dict size $::flop_pins]}]
  set offsets [lmap pin $::memory_pins {expr {[clock_arrival $pin $corner] - $mean}}]
  return [list $first $last $low $high $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

lassign [clock_spread SS] first last low high
set spread_before [expr {$high - $low}]
puts [format "clock: flops spread over %.1f ps at SS on the extracted wires, %s at %.1f ps to %s at %.1f ps" \
  $spread_before [get_full_name $first] $low [get_full_name $last] $high]
set skew_short [expr {$spread_before > $clock_eco_spread}]

# Pass the database on unchanged when both corners already meet the ECO's margins and every limit.
if {!$setup_short && !$hold_short && !$limits_short && !$skew_short} {
  puts "eco: nothing to repair, setup, hold and the flops' spread meet their margins, 7_detail_route.odb passed on unchanged"
  file copy -force $out/7_detail_route.odb $out/7_eco.odb
  exit
}

# Note every logic cell and its master, to find what the repair adds and resizes.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Resize clock buffers while the flops spread over more than the ECO's target at SS. Each round takes the buffer that
# drives the earliest flop's clock net and the latest flop's, and the buffers up to clock_eco_levels above each short
# of the root, tries every size of clock_eco_sizes on each, and keeps the one try that narrows the spread most, by the
# step or more, with every memory clock pin within the clock stage's window of the flops' mean and every flop within
# the check's offset at FF, and the clock slew at the buffer's loads within the tree's limit or no worse than before,
# since the builder leaves some branch nets over that limit. It stops when no try does. The extracted wires stay as
# they are, so the arrivals are read on the routing before the resized buffers' nets are routed again.
set eco_sizes [lmap name $clock_eco_sizes {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]
if {"NULL" in $eco_sizes} {
  error "eco: a size of clock_eco_sizes is not in the kit"
}
set clock_port_net [[$block findBTerm core_clk] getNet]

# Clock buffers to try for a flop: the one on its clock net and those above it, short of the root.
proc clock_eco_candidates {pin} {
  set result {}
  set cell [dict get $::flop_pins $pin]
  for {set level 0} {$level <= $::clock_eco_levels} {incr level} {
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set input [[$cell findITerm A] getNet]
    if {$input eq $::clock_port_net} break
    lappend result $cell
    set cell [driver_of $input]
  }
  return $result
}

# Worst slew at the loads of a buffer's output at SS.
proc load_slew {cell} {
  set worst 0.0
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A try's figures, or an empty list when it breaks a bound: {spread ss_memory_low ss_memory_high ff_flop_off
# ff_memory_low ff_memory_high slew}.
proc clock_eco_try {cell spread slew_limit} {
  set slew [load_slew $cell]
  if {$slew > $slew_limit} { return {} }
  lassign [clock_spread SS] -> -> low high mean ss_memory_low ss_memory_high
  set narrower [expr {$high - $low}]
  if {$narrower > $spread - $::clock_eco_step} { return {} }
  if {max(-$ss_memory_low, $ss_memory_high) > $::clock_gate_window} { return {} }
  lassign [clock_spread FF] -> -> low high mean ff_memory_low ff_memory_high
  set ff_off [expr {max($mean - $low, $high - $mean)}]
  if {$ff_off > $::clock_flop_offset - $::clock_eco_margin} { return {} }
  if {max(-$ff_memory_low, $ff_memory_high) > $::clock_gate_window} { return {} }
  return [list $narrower $ss_memory_low $ss_memory_high $ff_off $ff_memory_low $ff_memory_high $slew]
}

set spread $spread_before
set resized_clock {}
for {set round 0} {$skew_short && $round < $clock_eco_rounds && $spread > $clock_eco_spread} {incr round} {
  set best {}
  set tried {}
  foreach cell [concat [clock_eco_candidates $first] [clock_eco_candidates $last]] {
    if {[dict exists $tried [$cell getName]]} continue
    dict set tried [$cell getName] 1
    set was [$cell getMaster]
    set slew_limit [expr {max($clock_max_slew, [load_slew $cell])}]
    foreach size $eco_sizes {
      if {$size eq $was} continue
      $cell swapMaster $size
      set figures [clock_eco_try $cell $spread $slew_limit]
      if {[llength $figures] && ($best eq "" || [lindex $figures 0] < [lindex $best 3 0])} {
        set best [list $cell $was $size $figures]
      }
    }
    $cell swapMaster $was
  }
  if {$best eq ""} {
    puts [format "clock: no size of %d buffers narrows the spread of %.1f ps by %.1f ps within the bounds, the ECO stops" \
      [dict size $tried] $spread $clock_eco_step]
    break
  }
  lassign $best cell was size figures
  $cell swapMaster $size
  dict set resized_clock [$cell getName] 1
  lassign $figures narrower ss_low ss_high ff_off ff_low ff_high slew
  puts [format [join {"clock: %s from %s to %s, spread at SS %.1f to %.1f ps, memory pins %+.1f to %+.1f ps at SS"
    "and %+.1f to %+.1f ps at FF, flops within %.1f ps at FF, slew %.1f ps"}] \
    [$cell getName] [$was getName] [$size getName] $spread $narrower $ss_low $ss_high $ff_low $ff_high $ff_off $slew]
  lassign [clock_spread SS] first last low high
  set spread [expr {$high - $low}]
}
if {$skew_short} {
  puts [format "clock: %d clock buffers resized, the flops spread over %.1f ps at SS before routing again" \
    [dict size $resized_clock] $spread]
  set setup_short [expr {[worst_slack -max -corner SS] < $setup_margin}]
  set hold_short [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF]) < $eco_hold_margin}]
}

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
