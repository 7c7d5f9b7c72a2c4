# qrd clock tree

source flow/settings.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)

read_db $out/4_scan_stitch.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Take the register files off the clock before the tree is built. The builder would give them a tree of their own, clocked
# well ahead of the flops, and hold repair would then pay for the difference.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_pins] register-file clock pins taken off core_clk"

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

# Give each register file a clock buffer of its own beside its clock pins, fed from the nearest net one level above the
# leaves, so that its pins are clocked about when the flops are and no leaf of the flops carries the macro's wire.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $clock_macro_buffer]
set pins_of {}
foreach iterm $macro_pins {
  dict lappend pins_of [$iterm getInst] $iterm
}
dict for {inst iterms} $pins_of {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance 1e30
  foreach net [dict keys $branches] {
    lassign [driver_place $net] driver_x driver_y
    set gap [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $net
    }
  }
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set macro_box [$inst getBBox]
  set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$macro_box xMin] - round(($macro_halo + 2.0) * $dbu) : [$macro_box xMax] + round(($macro_halo + 1.0) * $dbu)}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s fed by %s from %s, %.1f um away" [$inst getName] [$buffer getName] [$best getName] \
    [expr {double($distance) / $dbu}]]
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

write_db $out/5_clock_tree.odb
