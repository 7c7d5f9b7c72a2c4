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

# Take the register files' clock gates off the clock before the tree is built. Each gate drives one clock pin of its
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
puts "clock: [llength $gate_clock_pins] register-file clock gates of $macro_count macros taken off core_clk"
if {[llength $gate_clock_pins] != 2 * $macro_count || !$macro_count} {
  error "clock: expected two clock gates a register file, found [llength $gate_clock_pins] for $macro_count"
}

# Estimate clock wires on M5, which has about a third of the resistance that the platform assumes.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters
report_cts -out_file $out/reports/5_clock_tree.cts.rpt

# Find the nets of the tree that drive register clock pins, and the nets one level up that drive their buffers.
set leaves {}
set parent {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
          dict set parent $output $net
        }
      } elseif {[string match SDFH* $master]} {
        dict set leaves $net 1
      }
    }
  }
  set frontier $next
}
set branches {}
foreach net [dict keys $leaves] {
  if {[dict exists $parent $net] && [dict get $parent $net] ne $clock_net} {
    dict set branches [dict get $parent $net] 1
  }
}
if {![dict size $branches]} {
  error "clock: the tree has no level above its leaves"
}

# Place of the cell that drives a net.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "clock: [$net getName] has no driver"
}

# Place each register file's two clock gates beside its clock pins, and feed them from the nearest net one level above
# the leaves, so that its pins are clocked about when the flops are and no leaf of the flops carries the macro's wire.
# A branch feeds the gates of one register file at most: two gates and up to 80 um of wire load a branch as much as
# several leaf buffers. Fed from a BUFx4f branch with them, the branch's own flops were clocked 31 ps after the mean at
# SS.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taken {}
dict for {inst pairs} $gates_of {
  set macro_box [$inst getBBox]
  set box [[lindex [lindex $pairs 0] 1] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach net [dict keys $branches] {
    lassign [driver_place $net] driver_x driver_y
    lappend ranked [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  set ranked [lsort -real -index 1 $ranked]
  lassign [lindex $ranked 0] best distance
  foreach candidate $ranked {
    if {![dict exists $taken [lindex $candidate 0]]} {
      lassign $candidate best distance
      break
    }
  }
  dict set taken $best 1

  # The gates and their wire weigh on the branch as several leaf buffers do, so its driver takes the root's drive, and
  # the flops on the branch are not clocked later for the gates' sake.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set weak [[$driver getMaster] getName]
      if {$weak ne $clock_root_buffer} {
        $driver swapMaster [[ord::get_db] findMaster $clock_root_buffer]
        puts "clock: [$driver getName] drives [$best getName] as $clock_root_buffer instead of $weak"
      }
    }
  }
  set row 0
  foreach pair $pairs {
    lassign $pair gate pin
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    [$gate findITerm CLK] connect $best
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set width [[$gate getMaster] getWidth]
    set gate_x [expr {$side < 0 ? [$macro_box xMin] - round(($macro_halo + 0.5) * $dbu) - $width : [$macro_box xMax] + round(($macro_halo + 0.5) * $dbu)}]
    set gate_y [expr {$pin_y + ($row % 2 ? 1 : -1) * (($row + 1) / 2) * round(0.270 * $dbu)}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    incr row
    puts [format "clock: %s/%s gated by %s, fed from %s, %.1f um away" [$inst getName] [[$pin getMTerm] getName] \
      [$gate getName] [$best getName] [expr {double($distance) / $dbu}]]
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
