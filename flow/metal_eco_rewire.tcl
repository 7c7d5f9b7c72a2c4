# qrd metal-only ECO: rewiring

source flow/spares.tcl
set out $::env(FLOW_DIR)
set base $::env(ECO_BASE)

read_db $base/final.odb
set block [ord::get_db_block]
file mkdir $out/reports

# Read the patch through Python's JSON reader, one line of words an item.
set json_to_lines {
import json, sys
patch = json.load(open(sys.argv[1]))
for gate in patch["gates"]:
    print("gate", gate["spare"], gate["master"])
    for pin, net in gate["pins"].items():
        print("pin", gate["spare"], pin, net)
for net in patch.get("nets", []):
    print("net", net)
for move in patch.get("rewire", []):
    print("rewire", move["instance"], move["pin"], move["from"], move["to"])
for name in patch.get("dead", []):
    print("dead", name)
}
set gates {}
set gate_pins {}
set new_nets {}
set rewires {}
set dead {}
foreach line [split [exec python3 -c $json_to_lines $::env(ECO_PATCH)] \n] {
  switch [lindex $line 0] {
    gate {
      if {[dict exists $gates [lindex $line 1]]} {
        error "eco: the patch uses [lindex $line 1] twice"
      }
      dict set gates [lindex $line 1] [lindex $line 2]
    }
    pin { dict lappend gate_pins [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    net { lappend new_nets [lindex $line 1] }
    rewire { lappend rewires [lrange $line 1 end] }
    dead { lappend dead [lindex $line 1] }
  }
}
puts "eco: patch $::env(ECO_PATCH): [dict size $gates] spare cells, [llength $new_nets] new nets,\
  [llength $rewires] pins moved, [llength $dead] cells left without a load"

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

# Note every instance as it stands, fillers and taps included.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "eco: [dict size $before] instances noted"

# Check the spares against the patch: master, and only D and QN of a flop.
set islands {}
foreach {spare master} $gates {
  if {![regexp {^spare_(\d+)_} $spare -> island]} {
    error "eco: $spare is not a spare cell"
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "eco: the database has no spare $spare"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $spare has master [[$inst getMaster] getName], the patch takes it for $master"
  }
  if {![dict exists $gate_pins $spare]} {
    error "eco: the patch connects no pin of $spare"
  }
  set flop [string match SDFH* $master]
  foreach {pin net} [dict get $gate_pins $spare] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      error "eco: $master has no signal pin $pin"
    }
    if {$flop && $pin ni {D QN}} {
      error "eco: the patch moves $spare/$pin, but a spare flop keeps its clock, scan enable and scan input"
    }
  }
  dict set islands $island 1
}

# Check the new nets: named eco_* (or with a numbered prefix, eco1_* and the like), absent from the database, and
# each one used by the patch.
proc new_net_name {name} {
  return [regexp {^eco[0-9]*_} $name]
}
set named {}
foreach {spare pins} $gate_pins {
  foreach {pin net} $pins {
    dict set named $net 1
  }
}
foreach move $rewires {
  dict set named [lindex $move 3] 1
}
foreach name $new_nets {
  if {![new_net_name $name]} {
    error "eco: new net $name is not named eco_*"
  }
  if {[find_object Net $name] ne "NULL"} {
    error "eco: new net $name is already in the database"
  }
  if {![dict exists $named $name]} {
    error "eco: new net $name is on no pin of the patch"
  }
}
foreach name [dict keys $named] {
  if {[new_net_name $name] && $name ni $new_nets} {
    error "eco: $name is not listed among the new nets"
  }
}
foreach name $dead {
  if {[find_object Inst $name] eq "NULL"} {
    error "eco: the database has no cell $name to leave without a load"
  }
  foreach move $rewires {
    if {[lindex $move 0] eq $name} {
      error "eco: $name is left without a load, so its inputs must stay, but the patch moves [lindex $move 1]"
    }
  }
}

# Keep every net whose pins change.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Release the used spares and the tie nets of their islands; odb refuses to move a pin off a dont_touch net.
set held {}
foreach spare [dict keys $gates] {
  set inst [$block findInst $spare]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
set tie_nets {}
foreach island [dict keys $islands] {
  foreach kind {tiehi tielo} {
    set net [$block findNet spare_${island}_$kind]
    if {$net eq "NULL"} {
      error "eco: island $island has no tie net spare_${island}_$kind"
    }
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

# A used flop's QN keeps its scan link: the patch names the link net itself, or a new name that the link net takes.
# Either way the loads join it there.
set renamed {}
foreach {spare pins} $gate_pins {
  if {![string match SDFH* [dict get $gates $spare]] || ![dict exists $pins QN]} continue
  set name [dict get $pins QN]
  set link [[[$block findInst $spare] findITerm QN] getNet]
  if {$link eq "NULL"} {
    error "eco: $spare/QN has no scan link"
  }
  if {[string map {\\ {}} [$link getName]] eq $name} {
    puts "eco: scan link $name of $spare keeps its name"
    continue
  }
  if {![new_net_name $name]} {
    error "eco: $spare/QN must drive its scan link [$link getName] or a new net on it, the patch gives $name"
  }
  puts "eco: scan link [$link getName] of $spare renamed $name"
  $link rename $name
  touch $link
  dict set renamed $name 1
}
foreach name $new_nets {
  if {![dict exists $renamed $name]} {
    odb::dbNet_create $block $name
  }
}

# Look up a net of the patch, tie nets by the spare's island.
proc patch_net {name island} {
  if {$name in {tiehi tielo}} {
    if {$island eq ""} {
      error "eco: a base cell's pin cannot go to $name"
    }
    set name spare_${island}_$name
  }
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    error "eco: the database has no net $name"
  }
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  touch $old
  touch $net
  $iterm disconnect
  $iterm connect $net
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$old eq "NULL"} {
    puts "eco: $pin connected to [$net getName]"
  } else {
    puts "eco: $pin moved from [$old getName] to [$net getName]"
  }
}

# Connect the spares' pins.
foreach {spare pins} $gate_pins {
  regexp {^spare_(\d+)_} $spare -> island
  set inst [$block findInst $spare]
  foreach {pin name} $pins {
    move_pin [$inst findITerm $pin] [patch_net $name $island]
  }
}

# Move the base cells' inputs.
foreach move $rewires {
  lassign $move name pin from to
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "eco: the database has no cell $name"
  }
  if {[string match spare_* [$inst getName]]} {
    error "eco: $name is a spare, which the patch connects under its gates"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "eco: $name has no input pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq "NULL" || [netlist_name [$old getName]] ne $from} {
    error "eco: $name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on $from"
  }
  move_pin $iterm [patch_net $to ""]
}

# Hold the spares and tie nets again.
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Check every touched net: one driver, and a load unless a cell of the dead list or a tie cell drives it.
set faults {}
foreach {name net} $touched {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port:[$bterm getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1} {
    lappend faults "net $name has [llength $drivers] drivers ([join $drivers {, }])"
    continue
  }
  set driver [netlist_name [lindex $drivers 0]]
  if {$loads == 0 && $driver ni $dead && ![string match spare_*_tie* $name]} {
    lappend faults "net $name is left without a load, but its driver $driver is not on the dead list"
  }
}
foreach name $dead {
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        set load [[$other getInst] getName]/[[$other getMTerm] getName]
        lappend faults "$name is on the dead list, but still drives $load"
      }
    }
    foreach port [[$iterm getNet] getBTerms] {
      lappend faults "$name is on the dead list, but still drives port [$port getName]"
    }
  }
}
foreach fault [lrange $faults 0 19] {
  puts "eco: FAIL $fault"
}
if {[llength $faults]} {
  error "eco: the connections after the patch fail [llength $faults] of the checks above"
}

# Take the wires and route guides off every touched net, and list the nets for the router.
set channel [open $out/reports/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  puts $channel $name
}
close $channel
puts "eco: [dict size $touched] nets changed, their wires removed"

# Stop on any instance added, removed, moved, resized or changed in status.
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend changes "$name was added"
  } elseif {[dict get $before $name] ne $now} {
    lappend changes "$name is $now, was [dict get $before $name]"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend changes "[llength [$block getInsts]] instances, [dict size $before] before"
}
foreach change [lrange $changes 0 19] {
  puts "eco: FAIL $change"
}
if {[llength $changes]} {
  error "eco: the rewiring changed [llength $changes] instances"
}
puts "eco: all [dict size $before] instances keep their master, place, orientation and status"

# Write the spare list with the used spares marked, and compare the database with it.
set used {}
foreach {spare pins} $gate_pins {
  dict set used $spare [dict keys $pins]
}
write_spare_list $block $out/spares.txt $used
check_spares 7_rewire $out/spares.txt

write_db $out/7_rewire.odb
write_def $out/7_rewire.def
