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

# Size the die at the target aspect so that the core inside its margin holds cells and macros at the target use.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set margin $core_margin
set b [expr {-($die_aspect + 1.0) * 2.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]
set rows [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($die_aspect * $die_height * 1000.0) / 1000.0}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core $sites sites x $rows rows"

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

# Put the input stream on the west edge and the output stream on the east edge, between the macros there.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set west_low [expr {[lindex [dict get $boxes in1] 3] + $macro_halo}]
set west_high [expr {[lindex [dict get $boxes in0] 1] - $macro_halo}]
set east_low [expr {[lindex [dict get $boxes out1] 3] + $macro_halo}]
set east_high [expr {[lindex [dict get $boxes out0] 1] - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:$east_low-$east_high

# Put clock, reset and scan in the middle of the south edge.
set south_low [expr {$core_mid - $south_pin_span / 2.0}]
set south_high [expr {$core_mid + $south_pin_span / 2.0}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n scan_en scan_in* scan_out*}] \
  -region bottom:$south_low-$south_high
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $out/2_1_floorplan.odb
