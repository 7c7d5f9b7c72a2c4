# qrd floorplan

source flow/settings.tcl
source flow/kit.tcl
set out $::env(FLOW_DIR)

read_verilog $::env(NETLIST)
link_design $design_top
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2 ([llength $macros] blocks)"

# Fit the rows and sites of the core inside the frozen die, a margin from each edge.
set rows [expr {int(floor(($die_height - 2.0 * $core_margin) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2.0 * $core_margin) / $site_width + 1e-6))}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $sites * $site_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# Stop on a netlist that no longer fits the frozen outline at its starting utilization.
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: starting utilization %.1f%% of the frozen core (%.1f um2), target %.0f%%" \
  [expr {100.0 * $utilization}] $core_area [expr {100.0 * $target_utilization}]]
if {$utilization > $target_utilization + $utilization_tolerance} {
  error [format [join {"floorplan: cells and macros fill %.1f%% of the frozen %.2f x %.2f um outline, over the %.0f%%"
    "starting utilization by more than %.0f points. Reduce the netlist, or reopen the outline in the specification."}] \
    [expr {100.0 * $utilization}] $die_width $die_height [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um as frozen, core $sites sites x $rows rows"

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find each macro by its master and place it by the memory it serves, pins toward its logic.
set core_mid [expr {($core_lx + $core_ux) / 2.0}]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {![regexp {(in|col|out)_mem([0-9])} $name -> kind index]} {
    error "floorplan: macro $name ([$master getName]) serves no known memory"
  }
  set north [expr {$kind eq "col" ? $index < 2 : $index == 0}]
  set y [expr {$north ? $core_uy - $height : $core_ly}]
  set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
  switch $kind {
    in {
      set x $core_lx
      set orient MY
    }
    out {
      set x [expr {$core_ux - $width}]
      set orient R0
    }
    col {
      if {$index % 2 == 0} {
        set x [expr {$core_mid - $column_gap / 2.0 - $width}]
        set orient MY
      } else {
        set x [expr {$core_mid + $column_gap / 2.0}]
        set orient R0
      }
    }
  }
  set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]

  # Put the pin edge on an M5 track, moving the macro into the core. The pins are 24 nm wide on M4, and a track
  # through a pin's middle leaves the via's end too close to the macro's own M4 supply bars, which the router could not
  # mend at qrd_compact's output memories.
  if {$macro_pin_track_pitch > 0} {
    set edge [expr {$orient eq "MY" ? $x + $width : $x}]
    set track [expr {$macro_pin_track_offset + round(($edge - $macro_pin_track_offset) / $macro_pin_track_pitch) * $macro_pin_track_pitch}]
    set x [expr {$x + $track - $edge}]
    if {$x < $core_lx - 1e-6} {
      set x [expr {$x + $macro_pin_track_pitch}]
    } elseif {$x + $width > $core_ux + 1e-6} {
      set x [expr {$x - $macro_pin_track_pitch}]
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  dict set boxes $kind$index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
  puts "floorplan: $name at [format {%.3f %.3f} {*}[lrange [dict get $boxes $kind$index] 0 1]] $orient"
}

# Keep room on each macro's pin side for two hold buffers a pin. Placement leaves the strip empty, and hold repair may use it.
set buffer_master [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk} [$mterm getName]]} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  set depth [expr {$hold_buffers_per_pin * $inputs * $buffer_area / (($uy - $ly) * $hold_fill)}]
  set depth [expr {ceil($depth / $site_width) * $site_width}]
  if {[$inst getOrient] in {MY R180}} {
    set region [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $depth}] $uy]
  } else {
    set region [list [expr {$lx - $macro_halo - $depth}] $ly [expr {$lx - $macro_halo}] $uy]
  }
  create_blockage -region $region -soft
  puts "floorplan: [$inst getName] keeps [format %.3f $depth] um for $inputs inputs"
}

# Cut the rows round the macros and place taps.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Place every signal pin from the level's pin script. qrd and qrd_1g2 keep release 1.2's places, so that their
# abstracts drop into the top in its place: the input stream in the middle of the west edge, the output stream in the
# middle of the east edge, and clock, reset and scan in a 12 um window in the middle of the south edge.
source $pin_script

write_db $out/2_1_floorplan.odb
