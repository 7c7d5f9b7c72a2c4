# Trial input for the metal-only routing stage

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)
set window {2 60 30 100}
set count 20

read_db $::env(STRIP_BASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $window {expr {round($value * $dbu)}}] left bottom right top

# Return the highest routing or cut layer number that a wire reaches.
proc wire_top_layer {wire} {
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getNumber])}]
  }
  return $top
}

# Take ordinary data nets of two to four cell pins that lie wholly in the window and stay on M5 or below.
set m5 [[[ord::get_db_tech] findLayer M5] getNumber]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 4} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} continue
  if {[$wire getLength] < 2 * $dbu} continue
  set plain 1
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || [string match spare_* [[$iterm getInst] getName]]} {
      set plain 0
    }
  }
  if {!$plain || [wire_top_layer $wire] > $m5} continue
  lappend candidates [$net getName]
}
set candidates [lsort $candidates]
puts "strip: [llength $candidates] candidate nets in the window $window um"
if {[llength $candidates] < $count} {
  error "strip: only [llength $candidates] candidate nets, $count wanted"
}

# Spread the picks evenly over the sorted names, so that the run does not depend on the database's order.
set picked {}
for {set index 0} {$index < $count} {incr index} {
  lappend picked [lindex $candidates [expr {$index * [llength $candidates] / $count}]]
}

# Destroy their wires and list them as the changed nets.
file mkdir $out/reports
set channel [open $out/reports/changed_nets.txt w]
set length 0
foreach name $picked {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$length + [$wire getLength]}]
  odb::dbWire_destroy $wire
  puts $channel $name
}
close $channel
puts [format "strip: destroyed the wires of %d nets, %.1f um" [llength $picked] [expr {double($length) / $dbu}]]

write_db $out/7_rewire.odb
write_def $out/7_rewire.def
