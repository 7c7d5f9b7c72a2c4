# qrd metal-only ECO: routing of the changed nets

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set started [clock milliseconds]
file delete -force $out/7_route_failed.odb

# The changed nets stay below V5, so that V5, M6, V6, M7 and the supply layers keep release 1.3's masks.
set eco_bottom_layer M2
set eco_top_layer M5

# read the changed nets
set list_path $out/reports/changed_nets.txt
if {![file exists $list_path]} {
  error "route: $list_path is missing"
}
set channel [open $list_path]
set listed {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#"} {
    lappend listed $name
  }
}
close $channel
if {[llength $listed] == 0} {
  error "route: $list_path names no net"
}

# Route in a scratch session read from the rewired DEF, and splice the result into the rewired database below.
read_def $out/7_rewire.def
set block [ord::get_db_block]

# Find each changed net under its database name, which escapes the brackets of a netlist name.
set changed {}
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "route: the design has no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route: $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "route: $name still has wiring, which the rewiring stage removes"
  }
  dict set changed [$net getName] 1
}
puts "route: [dict size $changed] changed nets in $list_path"

# Return every box of the special wiring of a net as a list of layer or via name and corners.
proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Hold every other net as special wiring, shape for shape, because the router moves the wires of ordinary nets and
# clock trunks to make way, FIXED and dont_touch ones included.
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
set held_boxes {}
foreach net $held {
  lappend held_boxes [special_boxes $net]
}
puts "route: [llength $held] nets held as special wiring, [llength [concat {*}$held_boxes]] shapes"

# Route the changed nets on M2 to M5 alone, with the pin-access reserve of the main flow, and stop on any overflow.
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set overflow [route_overflow metal_eco]
puts "route: overflow $overflow after global routing of the changed nets"
if {$overflow > 0} {
  error "route: global routing of the changed nets leaves $overflow tracks of overflow"
}
detailed_route -output_drc $out/reports/7_route_drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1
set markers [mend_route]
puts "route: $markers router violations after detailed routing of the changed nets"
if {$markers > 0} {
  error "route: $markers router violations are left, see $out/reports/7_route_drc.rpt"
}

# Stop if the router touched any held wire.
set moved 0
foreach net $held boxes $held_boxes {
  if {[special_boxes $net] ne $boxes} {
    puts "route: held net [$net getName] was moved by the router"
    incr moved
  }
}
if {$moved} {
  error "route: the router moved the wiring of $moved held nets"
}

# Return the wiring of a net as a list of steps, one for each opcode of the wire, to be written again elsewhere.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  set steps {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "route: [[$wire getNet] getName] has wiring of a kind that the splice does not copy (opcode $opcode)"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

# Note the new wiring of each changed net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set length 0
set wiring {}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "route: the router left $name without wiring"
  }
  set length [expr {$length + [$wire getLength]}]
  dict set wiring $name [wire_steps $wire]
}
set routed [expr {[clock milliseconds] - $started}]
puts [format "route: %d nets routed, %.1f um of wire, in %.1f s" [dict size $changed] [expr {double($length) / $dbu}] \
  [expr {$routed / 1000.0}]]

# Splice the wiring into the rewired database, which keeps what the DEF does not carry (dont_touch among it).
ord::clear
read_db $out/7_rewire.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
dict for {name steps} $wiring {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "route: $name is missing from 7_rewire.odb or has wiring there"
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set junctions {}
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $values junction type
        $encoder newPath [dict get $junctions $junction] $type
      }
      point {
        lassign $values junction x y
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $values junction x y extension
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $values junction via
        dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
      }
      via {
        lassign $values junction via
        dict set junctions $junction [$encoder addVia [$block findVia $via]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        lassign $values inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end

  # Read the wire back, which must give the router's steps exactly.
  if {[wire_steps $wire] ne $steps} {
    error "route: the spliced wiring of $name differs from the router's"
  }
}

# Count opens and dead ends in the whole spliced wiring.
set opens [count_wiring_faults]
puts "route: $opens wiring faults after the splice"
if {$opens > 0} {
  write_db $out/7_route_failed.odb
  error "route: $opens wiring faults after the splice, see 7_route_failed.odb"
}

# Compare the DEF with the rewired one: every held net, the cells and the supply nets must be exactly as they were.
write_def $out/7_route_unchecked.def
if {[catch {exec python3 checks/held_wiring.py --before $out/7_rewire.def --after $out/7_route_unchecked.def \
    --changed $list_path --lef $platform/lef/asap7_tech_1x_201209.lef --top-layer $eco_top_layer 2>@1} report]} {
  puts $report
  write_db $out/7_route_failed.odb
  error "route: the held wiring check failed, see 7_route_failed.odb"
}
puts $report
puts "route: held wiring, cells and supply nets unchanged, changed nets on $eco_top_layer and below"
file rename -force $out/7_route_unchecked.def $out/7_route.def
write_db $out/7_route.odb
puts [format "route: stage done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
