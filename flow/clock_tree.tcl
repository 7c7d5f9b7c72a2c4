# qrd clock tree

source flow/settings.tcl
source flow/spares.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/4_scan_stitch.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Take the memories' clock gates off the clock before the tree is built. Each gate drives one clock pin of its SRAM
# macro, and is hung one level above the leaves after the tree is built. Left on core_clk, the builder would give the
# gates a tree of their own, clocked well ahead of the flops, and hold repair would then pay for the difference.
set gate_clock_pins {}
set gates_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$net eq $clock_net} {
      error "clock: [$inst getName]/[[$iterm getMTerm] getName] is on core_clk without its clock gate"
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      set gate_clock [$gate findITerm CLK]
      if {[$gate_clock getNet] ne $clock_net} {
        error "clock: the gate [$gate getName] of [$inst getName] is not on core_clk"
      }
      $gate_clock disconnect
      lappend gate_clock_pins $gate_clock
      dict lappend gates_of $inst [list $gate $iterm]
    }
  }
}
set macro_count [llength [lsort -unique [dict keys $gates_of]]]
puts "clock: [llength $gate_clock_pins] memory clock gates of $macro_count SRAM macros taken off core_clk"
if {[llength $gate_clock_pins] != 2 * $macro_count || !$macro_count} {
  error "clock: expected two clock gates a memory, found [llength $gate_clock_pins] for $macro_count"
}

# Estimate clock wires on M5, which has about a third of the resistance that the platform assumes.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
report_cts -out_file $out/reports/5_clock_tree.cts.rpt

# Find the leaves, the nets of the tree that clock registers or their clock gates, and the net one level up that
# drives each leaf's buffer, its branch.
set leaves {}
set parent {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
          dict set parent $output $net
        }
      } else {
        dict set leaves $net 1
      }
    }
  }
  set frontier $next
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: [$net getName] has no driver"
}

# Group the flops by branch, through the clock gates of the logic and their own trees where there are some, and count
# the flops that each leaf clocks directly. Flops on a leaf that the root drives have no branch.
set branches {}
set leaf_flops {}
set flop_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  lappend flop_pins $pin
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {[dict exists $leaves $net]} {
    dict incr leaf_flops $net
  }
  while {![dict exists $leaves $net]} {
    set cell [driver_of $net]
    switch -glob [[$cell getMaster] getName] {
      ICG* { set net [[$cell findITerm CLK] getNet] }
      BUF* { set net [[$cell findITerm A] getNet] }
      default { error "clock: [get_full_name $pin] is clocked through [$cell getName], neither a buffer nor a clock gate" }
    }
  }
  set branch [dict get $parent $net]
  if {$branch ne $clock_net} {
    dict lappend branches $branch $pin
  }
}

# Propagate the clock and estimate the tree's wires now, because an ideal clock gives every branch the same arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of core_clk's rising edge at a pin and corner, midway between early and late; empty when there is none.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrival_of {pin corner} {
  set time [clock_arrival $pin $corner]
  if {$time eq ""} {
    error "clock: no arrival of core_clk at [get_full_name $pin] at $corner"
  }
  return $time
}

# Earliest and latest arrival over some pins at a corner.
proc arrival_range {pins corner} {
  set times [lmap pin $pins {arrival_of $pin $corner}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Leaf buffers of a branch that clock flops directly, as timing pins, with the flops on each. Leaves of the logic's
# clock gates sit higher in the tree and are left out.
proc leaf_inputs {branch} {
  set result {}
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set leaf [[[$iterm getInst] findITerm Y] getNet]
    if {[dict exists $::leaf_flops $leaf]} {
      lappend result [get_pins [[$iterm getInst] getName]/A] [dict get $::leaf_flops $leaf]
    }
  }
  return $result
}

# Mean arrival at the branches' leaf buffers, each weighted by the flops under it, and at the flops, at each corner, as
# {corner {leaf flop}}. It stops, naming the memory in hand, when the arrivals are all equal, as on an ideal clock.
proc means {memory} {
  set result {}
  foreach corner {SS FF} {
    set total 0.0
    set weight 0
    dict for {branch pins} $::branches {
      foreach {input flops} [leaf_inputs $branch] {
        set total [expr {$total + [arrival_of $input $corner] * $flops}]
        incr weight $flops
      }
    }
    set times [lmap pin $::flop_pins {arrival_of $pin $corner}]
    set low [tcl::mathfunc::min {*}$times]
    if {[tcl::mathfunc::max {*}$times] - $low < 0.1} {
      error "clock: every flop reads [format %.1f $low] ps at $corner, so the clock is not propagated and no branch can be chosen for $memory"
    }
    dict set result $corner [list [expr {$total / $weight}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $result
}

# A branch's arrivals as {corner {leaf_low leaf_high pin_low pin_high}}: at its leaf buffers, and at the clock pins of
# the memory whose gates hang on it, if any.
proc branch_arrivals {branch memory_pins} {
  set inputs [dict keys [leaf_inputs $branch]]
  set result {}
  foreach corner {SS FF} {
    set range [arrival_range $inputs $corner]
    if {[llength $memory_pins]} {
      lappend range {*}[arrival_range $memory_pins $corner]
    }
    dict set result $corner $range
  }
  return $result
}

# Farthest distance, over both corners, of the leaf buffers from the leaf mean, and of the memory pins from the flops'
# mean, as {leaf pin}.
proc branch_offset {arrivals means} {
  set leaf 0.0
  set pin 0.0
  dict for {corner times} $arrivals {
    lassign [dict get $means $corner] leaf_mean flop_mean
    foreach time [lrange $times 0 1] {
      set leaf [expr {max($leaf, abs($time - $leaf_mean))}]
    }
    foreach time [lrange $times 2 3] {
      set pin [expr {max($pin, abs($time - $flop_mean))}]
    }
  }
  return [list $leaf $pin]
}

proc arrival_text {arrivals means corner} {
  lassign [dict get $means $corner] leaf_mean flop_mean
  lassign [dict get $arrivals $corner] leaf_low leaf_high pin_low pin_high
  set text [format "%s leaves %+.1f to %+.1f ps" $corner [expr {$leaf_low - $leaf_mean}] [expr {$leaf_high - $leaf_mean}]]
  if {$pin_low ne ""} {
    append text [format ", memory pins %+.1f to %+.1f ps" [expr {$pin_low - $flop_mean}] [expr {$pin_high - $flop_mean}]]
  }
  return $text
}

set sizes [lmap name $clock_gate_driver_sizes {[ord::get_db] findMaster $name}]
if {"NULL" in $sizes} {
  error "clock: a size of clock_gate_driver_sizes is not in the kit"
}

# Size a branch's driver for the load that it carries with a memory's gates on it: try each size of the list and keep
# the one that brings the branch's leaves nearest the leaf mean, so that its flops stay with the others. A larger size
# must come nearer by the tie to be kept. Returns {size arrivals}.
proc size_driver {branch memory_pins means} {
  set driver [driver_of $branch]
  set best {}
  foreach size $::sizes {
    $driver swapMaster $size
    estimate_parasitics -placement
    set arrivals [branch_arrivals $branch $memory_pins]
    set offset [lindex [branch_offset $arrivals $means] 0]
    if {$best eq "" || $offset < [lindex $best 1] - $::clock_gate_size_tie} {
      set best [list $size $offset $arrivals]
    }
  }
  $driver swapMaster [lindex $best 0]
  estimate_parasitics -placement
  return [list [lindex $best 0] [lindex $best 2]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang a memory's gates on a branch, each beside its clock pin outside the halo, or take them off again.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc hang_gates {pairs macro_box branch} {
  set row 0
  foreach pair $pairs {
    lassign $pair gate pin
    lassign [center [$pin getBBox]] pin_x pin_y
    if {$branch eq "NULL"} {
      [$gate findITerm CLK] disconnect
      continue
    }
    [$gate findITerm CLK] connect $branch
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set width [[$gate getMaster] getWidth]
    set gate_x [expr {$side < 0 ? [$macro_box xMin] - round(($::macro_halo + 0.5) * $::dbu) - $width \
      : [$macro_box xMax] + round(($::macro_halo + 0.5) * $::dbu)}]
    set gate_y [expr {$pin_y + ($row % 2 ? 1 : -1) * (($row + 1) / 2) * round(0.270 * $::dbu)}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    incr row
  }
}

# Feed the leaf of a late detour from the net above it. The builder reaches a few far leaves through one buffer more
# than the rest, and their flops then arrive 15 ps or more after the mean. A branch that drives one leaf buffer only,
# with a flop later than the detour window, is removed where that brings its flops nearer the mean.
proc remove_detours {label} {
  set flop_mean [dict create {*}[concat {*}[lmap {corner pair} [means $label] {list $corner [lindex $pair 1]}]]]
  foreach branch [dict keys $::branches] {
    if {[dict exists $::taken $branch]} continue
    set buffers {}
    set others 0
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      } else {
        incr others
      }
    }
    if {[llength $buffers] != 1 || $others} continue
    set pins [dict get $::branches $branch]
    set before {}
    foreach corner {SS FF} {
      dict set before $corner [lmap time [arrival_range $pins $corner] {expr {$time - [dict get $flop_mean $corner]}}]
    }
    if {[lindex [dict get $before SS] 1] <= $::clock_detour_window} continue
    set driver [driver_of $branch]
    set above [[$driver findITerm A] getNet]
    if {$above eq $::clock_net} continue
    set leaf_input [lindex $buffers 0]
    $leaf_input disconnect
    $leaf_input connect $above
    estimate_parasitics -placement
    set after {}
    foreach corner {SS FF} {
      dict set after $corner [lmap time [arrival_range $pins $corner] {expr {$time - [dict get $flop_mean $corner]}}]
    }
    set worse 1
    foreach corner {SS FF} {
      if {[tcl::mathfunc::max {*}[lmap time [dict get $after $corner] {expr {abs($time)}}]] < \
        [tcl::mathfunc::max {*}[lmap time [dict get $before $corner] {expr {abs($time)}}]]} {
        set worse 0
      }
    }
    set text [format "SS flops %+.1f to %+.1f ps before, %+.1f to %+.1f ps after" {*}[dict get $before SS] \
      {*}[dict get $after SS]]
    if {$worse} {
      $leaf_input disconnect
      $leaf_input connect $branch
      estimate_parasitics -placement
      puts "clock: detour [$branch getName] kept, $text"
      continue
    }
    puts "clock: detour [$branch getName] with [llength $pins] flops removed, [[$leaf_input getInst] getName] fed from [$above getName], $text"
    dict unset ::branches $branch
    dict lappend ::branches $above {*}$pins
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $branch
    estimate_parasitics -placement
  }
}

# Remove the detours before the memories are hung, so that the gates are judged on the tree without them. Removing
# them again once the gates hang left qrd_1g2 one track of global routing overflow (release 1.7 run record).
set taken {}
remove_detours "the detours"

# A branch qualifies for memory gates when it drives clock buffers only, enough of them leaves.
set qualified {}
dict for {branch pins} $branches {
  set direct 0
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {!$direct && [llength [leaf_inputs $branch]] / 2 >= $clock_gate_branch_leaves} {
    lappend qualified $branch
  }
}
puts "clock: [llength $flop_pins] flops on [dict size $branches] branches, [llength $qualified] of them qualified for memory gates"
if {[llength $qualified] < $macro_count} {
  error "clock: [llength $qualified] branches qualify for the gates of $macro_count memories"
}

# Hang each memory's two clock gates on a qualified branch of its own: the nearest on which, with the gates hung and
# the driver sized, the leaf buffers lie within the window of the leaf mean and the memory pins within the window of
# the flops' mean, at both corners.
dict for {inst pairs} $gates_of {
  set memory [$inst getName]
  set memory_pins [lmap pair $pairs {get_pins $memory/[[[lindex $pair 1] getMTerm] getName]}]
  set macro_box [$inst getBBox]
  lassign [center [[lindex [lindex $pairs 0] 1] getBBox]] x y
  set means [means $memory]
  set ranked {}
  foreach branch $qualified {
    if {[dict exists $taken $branch]} continue
    lassign [center [[driver_of $branch] getBBox]] driver_x driver_y
    lappend ranked [list $branch [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  set chosen {}
  foreach candidate [lsort -real -index 1 $ranked] {
    lassign $candidate branch distance
    set driver [driver_of $branch]
    set original [$driver getMaster]
    set before [branch_arrivals $branch {}]
    hang_gates $pairs $macro_box $branch
    lassign [size_driver $branch $memory_pins $means] size arrivals
    lassign [branch_offset $arrivals $means] leaf_offset pin_offset
    if {max($leaf_offset, $pin_offset) <= $clock_gate_window} {
      set chosen [list $branch $distance $original $size $before $arrivals]
      break
    }
    puts [format "clock: %s not hung on %s, %.1f um away: leaves %.1f ps and memory pins %.1f ps off with %s" $memory \
      [$branch getName] [expr {double($distance) / $dbu}] $leaf_offset $pin_offset [$size getName]]
    hang_gates $pairs $macro_box NULL
    $driver swapMaster $original
    estimate_parasitics -placement
  }
  if {$chosen eq ""} {
    error "clock: $memory has no free branch within $clock_gate_window ps of the means"
  }
  lassign $chosen branch distance original size before arrivals
  dict set taken $branch 1
  puts [format "clock: %s on %s, %.1f um away, driver %s from %s to %s" $memory [$branch getName] \
    [expr {double($distance) / $dbu}] [[driver_of $branch] getName] [$original getName] [$size getName]]
  foreach corner {SS FF} {
    lassign [dict get $means $corner] leaf_mean flop_mean
    puts [format "clock: %s %s means leaves %.1f ps, flops %.1f ps; before the gates %s; after %s" $memory $corner \
      $leaf_mean $flop_mean [arrival_text $before $means $corner] [arrival_text $arrivals $means $corner]]
  }
}
detailed_placement

# Read the constraints again, so that port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
puts "clock: after the tree"
report_timing_summary $out/reports/5_clock_tree_before_repair

# Repair setup, which the slow corner binds, then hold at both corners. The last pass of setup repair is left out,
# because it moves register clocks off the tree, and every register sits on a port path through scan_en.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
foreach corner {SS FF} {
  puts [format "timing: %s setup wns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_timing_summary $out/reports/5_clock_tree

check_spares 5_clock_tree $out/spares.txt
write_db $out/5_clock_tree.odb
