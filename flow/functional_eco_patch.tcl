# qrd functional ECO: patch, placement, scan and global route

source flow/settings.tcl
source flow/corners.tcl
set out $::env(FLOW_DIR)
set base $::env(ECO_BASE)

read_db $base/final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $out/reports

# Read the patch through Python's JSON reader, as nested Tcl lists of braced words.
set json_to_tcl {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(tcl(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"
print(tcl(json.load(open(sys.argv[1])))[1:-1])
}
set patch [exec python3 -c $json_to_tcl $::env(ECO_PATCH)]

# The patch names cells and nets as the netlist does; the database escapes brackets in them.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc base_inst {name} {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "eco: the database has no cell $name"
  }
  return $inst
}

# New nets are named eco_*, and every other net must exist.
proc patch_net {name} {
  set net [find_object Net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "eco: the database has no net $name"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note each base cell's place and master, to prove afterwards that none moved.
set base_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} continue
  dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: [dict size $base_places] base cells"

remove_fillers
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Add each new register as the scan flop of its drive and flavour, on the clock net and scan enable net of its twin,
# never on a gated leaf. Its scan input reads its data input until the chains take it in.
set added {}
set registers {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set master_name [dict get $register master]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set twin [base_inst [dict get $register twin]]
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} [dict get $register pins] {
    [$inst findITerm $pin] connect [patch_net $net]
    touch [patch_net $net]
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet]
    touch [[$twin findITerm $pin] getNet]
  }
  set data [[$inst findITerm D] getNet]
  [$inst findITerm SI] connect $data
  lappend added $inst
  lappend registers [list $inst $twin]
  puts "eco: register [$inst getName] ([$master getName]) on [[[$twin findITerm CLK] getNet] getName], twin [$twin getName]"
}

# Add the combinational cells.
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  foreach {pin net} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [dict get $cell master] has no pin $pin"
    }
    $iterm connect [patch_net $net]
    touch [patch_net $net]
  }
  lappend added $inst
}

# Move the patched endpoints to their new nets.
foreach move [dict get $patch rewire] {
  set inst [base_inst [dict get $move instance]]
  set iterm [$inst findITerm [dict get $move pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || ([$old getName] ne [dict get $move old_net]
      && [$old getName] ne [string map {[ \\[ ] \\]} [dict get $move old_net]])} {
    error "eco: [dict get $move instance]/[dict get $move pin] is not on [dict get $move old_net]"
  }
  touch $old
  $iterm disconnect
  $iterm connect [patch_net [dict get $move new_net]]
  touch [patch_net [dict get $move new_net]]
  puts "eco: [$inst getName]/[dict get $move pin] moved from [$old getName] to [dict get $move new_net]"
}

# Sweep the cells that lost their last load, and any net left with no pin.
set removed {}
foreach cell [dict get $patch swept] {
  set inst [base_inst [dict get $cell name]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          error "eco: [dict get $cell name] still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    touch $net
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] [dict get $cell reason]]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Start each new cell at the mean place of the base cells on its nets, new registers beside their twins, then pull
# cells that see only new cells towards them, and let the legalizer find free sites with every base cell locked.
set targets {}
foreach pair $registers {
  dict set targets [[lindex $pair 0] getName] [centre [lindex $pair 1]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[dict exists $targets [$inst getName]] && [lsearch -exact -index 0 $registers $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $base_places [$neighbour getName]]} {
          lassign [centre $neighbour] x y
        } elseif {[dict exists $targets [$neighbour getName]]} {
          lassign [dict get $targets [$neighbour getName]] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    dict set targets [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  }
}
foreach inst $added {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: [$inst getName] reaches no placed cell"
  }
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Repair slew and load on the new nets only: the patch's cells come from a netlist sized without wires, and the base
# cells and nets are kept out of the repair's reach. New buffers are legalized like the other new cells.
foreach inst $locked {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -verbose
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"
      && ![string match FILLER_* [$inst getName]]} {
    lappend added $inst
  }
}

# Stop if a base cell moved or changed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} continue
  lassign [dict get $base_places $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "eco: base cell $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved base cells moved"
}
set displacement 0.0
foreach inst $added {
  lassign [centre $inst] x y
  lassign [dict get $targets [$inst getName]] tx ty
  set displacement [expr {max($displacement, (abs($x - $tx) + abs($y - $ty)) / double($dbu))}]
}
puts [format "eco: new cells placed, largest move from the target %.1f um, no base cell moved" $displacement]
write_db $out/eco_1_patch.odb

# Take each new register into the chain whose link passes closest, between the flop at that place and the next, so
# that it shifts in the order of place. A chain's tail keeps its link to scan_out.
set chains {}
set channel [open $base/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $channel
foreach pair $registers {
  set inst [lindex $pair 0]
  lassign [centre $inst] x y
  set best {}
  foreach chain [dict keys $chains] {
    set names [dict get $chains $chain]
    set previous [centre [base_inst [lindex $names 0]]]
    for {set position 1} {$position < [llength $names]} {incr position} {
      set name [lindex $names $position]
      if {[string match eco_* $name] || [find_object Inst $name] eq "NULL"} {
        set previous {}
        continue
      }
      set here [centre [find_object Inst $name]]
      if {$previous ne ""} {
        lassign $previous px py
        lassign $here nx ny
        set cost [expr {abs($x - $px) + abs($y - $py) + abs($x - $nx) + abs($y - $ny) - abs($nx - $px) - abs($ny - $py)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $position]
        }
      }
      set previous $here
    }
  }
  lassign $best cost chain position
  set names [dict get $chains $chain]
  set next [base_inst [lindex $names $position]]
  set link [[$next findITerm SI] getNet]
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $link
  set output [[$inst findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
  touch $link
  touch $output
  dict set chains $chain [linsert $names $position [$inst getName]]
  puts [format "scan: %s into chain %d at %d, before %s, %.1f um added" [$inst getName] $chain $position \
    [$next getName] [expr {$cost / double($dbu)}]]
}
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  lappend lengths [llength [dict get $chains $chain]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: chain lengths %s, spread %.2f%%" [join $lengths " "] [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.1 * $shortest} {
  error "scan: the chains differ by more than 10%"
}
set channel [open $out/scan_chains.txt w]
puts $channel "# generated by flow/functional_eco_patch.tcl"
puts $channel "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $channel "$chain $position $name"
    incr position
  }
}
close $channel
write_db $out/eco_2_scan.odb

# Route again only the nets whose pins changed.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# List what the ECO added and removed, for the frozen layout's exceptions.
set channel [open $out/reports/eco_cells.txt w]
puts $channel "# generated by flow/functional_eco_patch.tcl: cells added and removed by the ECO"
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
  lassign $cell name master reason
  puts $channel "removed $name $master $reason"
}
set channel_nets [open $out/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel_nets $name
}
close $channel_nets
close $channel

estimate_parasitics -global_routing
report_tns > /dev/null
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {SS FF} {
  puts [format "timing: %s setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner SS -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded \
  > $out/reports/eco_setup.rpt
write_db $out/eco_3_global_route.odb
