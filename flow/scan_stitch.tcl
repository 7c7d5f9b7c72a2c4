# qrd scan stitching

source flow/settings.tcl
source flow/spares.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_db $out/4_detail_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]

# collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: only $count scan flops"
}

# Order a column of flops in bands along y, each band crossed the other way from the last.
proc snake {flops band upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor(([lindex $flop 2] - $::core_ly) / $band))}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach key $order {
    set row [lsort -real -index 1 [dict get $bands $key]]
    lappend result {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $result
}

# Cut the core into strips of equal flop count, west to east, one chain a strip. Each chain runs up the west half of
# its strip and back down the east half, so both of its ends lie on the south side near the scan pins.
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  lappend chains [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $scan_band 1] \
    [snake [lrange $strip $half end] $scan_band 0]]
}

# Find the output signal pin of a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give a flop output a net if it has none.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $port_buffer]
set hops 0.0
set removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  # link each scan input to the flop before it
  set previous {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y
      set si [$inst findITerm SI]
      $si disconnect
      $si connect [output_net $previous_inst]
      set hops [expr {$hops + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $flop
  }

  # Feed the head from scan_in through a new port buffer beside the pin.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set pin_box [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  set head_net [odb::dbNet_create $block scan_head_$chain]
  [$buffer findITerm Y] connect $head_net
  $buffer setLocation [$pin_box xMin] [expr {[$core yMin] + 2 * round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  set si [[lindex $flops 0 0] findITerm SI]
  $si disconnect
  $si connect $head_net

  # Walk back from scan_out through its buffers to the tie cell, and hang the tail on the buffer that the tie drives.
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_net [output_net [lindex $flops end 0]]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven through a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set input_net [$input getNet]
    set source [net_driver $input_net]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $tail_net
      break
    }
    set net $input_net
  }

  # Take out a tie cell that no longer drives anything.
  if {[llength [$input_net getITerms]] == 1} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $input_net
    incr removed
  }
  puts "scan: chain $chain of [llength $flops] flops, from [[lindex $flops 0 0] getName] to [[lindex $flops end 0] getName]"
}
puts [format "scan: %d flops in %d chains, %.0f um of flop-to-flop distance, %d tie cells removed" \
  $count $scan_chains $hops $removed]

# Write the order of each chain for the shift simulation.
set channel [open $out/scan_chains.txt w]
puts $channel "# generated by flow/scan_stitch.tcl"
puts $channel "# chain position instance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $channel "$chain $position [[lindex $flop 0] getName]"
    incr position
  }
}
close $channel

# repair the new long nets and legalize the port buffers
estimate_parasitics -placement
repair_design

# The repair buffers scan_en by load and slew alone, and has left one of its nets with 64 scan enables. Split every net of
# the scan enable tree that drives more than scan_enable_fanout pins into groups by place, each after a buffer of the
# driver's kind beside it, so that no net of the tree is loaded far more than the others.
proc scan_enable_tree {block} {
  set nets {}
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set block [ord::get_db_block]
set split 0
foreach net [scan_enable_tree $block] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {[$box xMin] + [$box yMin]}]]
    }
  }
  if {[llength $loads] <= $scan_enable_fanout || $driver eq "NULL"} continue
  set groups [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -real -index 1 $loads]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "scan_enable_split_${split}"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    # Feed an inverter's copy from the driver's input, beside the driver, because one after it would invert its
    # branch and the gates on it would leave test mode.
    if {[string match INV* [[$driver getMaster] getName]]} {
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    } else {
      [$buffer findITerm A] connect $net
    }
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "scan: [$net getName] drove [llength $loads] pins, split into $groups nets"
}
puts "scan: $split buffers added to the scan enable tree"

# Give the clock gates' test enables a tree of their own from the scan_en pin on the south edge. The gates check their
# enable against the clock ahead of the tree below them, so at the end of the flop tree's depth they missed the
# faster grade's setup in the sign-off report (the register file's word gates by up to 24 ps).
set port_net [[$block findBTerm scan_en] getNet]
set root_driver NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_driver [$iterm getInst]
  }
}
if {$root_driver eq "NULL"} {
  error "scan: scan_en has no port buffer to root the test enable tree"
}
set root_net [[$root_driver findITerm Y] getNet]
# Trace a net back through buffers and inverters to scan_en, and return whether it carries scan_en true.
proc follows_scan_en {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match *BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set enables {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
  if {![follows_scan_en [$enable getNet]]} {
    error "scan: [$inst getName]/SE does not follow scan_en"
  }
  set box [$inst getBBox]
  lappend enables [list $enable [$box xMin] [$box yMin]]
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set trunk [odb::dbInst_create $block [$db findMaster $test_enable_trunk] test_enable_trunk]
set trunk_net [odb::dbNet_create $block test_enable_trunk_net]
[$trunk findITerm A] connect $root_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$trunk setPlacementStatus PLACED

# Split the gates by place, halving the longer side, until each group fits one buffer.
proc split_by_place {members fanout} {
  if {[llength $members] <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_place [lrange $sorted $half end] $fanout]]
}

set groups [split_by_place $enables $test_enable_fanout]
set group 0
foreach members $groups {
  set buffer [odb::dbInst_create $block [$db findMaster $test_enable_buffer] test_enable_$group]
  set branch [odb::dbNet_create $block test_enable_${group}_net]
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $branch
  set x 0
  set y 0
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $branch
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  incr group
}
puts "scan: [llength $enables] clock gate test enables on $group buffers behind [$trunk getName] at the scan_en pin"

# Buffer the trunk's long branches.
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_timing_summary $out/reports/4_scan_stitch

check_spares 4_scan_stitch $out/spares.txt
write_db $out/4_scan_stitch.odb
write_def $out/stitched.def
