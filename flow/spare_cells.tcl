# qrd spare cell islands

source flow/settings.tcl
source flow/kit.tcl
source flow/spares.tcl
set out $::env(FLOW_DIR)

read_db $out/3_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_box core_lx core_ly core_ux core_uy

# keep-outs: the macros with their halos, the pin-side strips, and the inner corners of the column memories
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
lappend keepouts {*}[column_corners]

# the taps and end caps of each row
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  set row [expr {int(round((double([$box yMin]) / $dbu - $core_ly) / $row_height))}]
  dict lappend taps $row [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# An island is a box of two rows; it must lie in the core and clear every keep-out and tap.
set island_width $spare_island_width
set island_height [expr {2 * $row_height}]
proc island_fits {x y} {
  if {$x < $::core_lx || $y < $::core_ly || $x + $::island_width > $::core_ux || $y + $::island_height > $::core_uy + 1e-6} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {$x < $ux && $x + $::island_width > $lx && $y < $uy && $y + $::island_height > $ly} {
      return 0
    }
  }
  set row [expr {int(round(($y - $::core_ly) / $::row_height))}]
  foreach r [list $row [expr {$row + 1}]] {
    if {![dict exists $::taps $r]} continue
    foreach span [dict get $::taps $r] {
      lassign $span lx ux
      if {$x < $ux && $x + $::island_width > $lx} {
        return 0
      }
    }
  }
  return 1
}

# Place the grid points, each moved to the nearest place that fits when it falls on a keep-out.
lassign $spare_grid columns rows
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $rows}]
set islands {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_lx + ($column + 0.5) * $pitch_x - $island_width / 2.0}]
    set y0 [expr {$core_ly + ($row + 0.5) * $pitch_y - $island_height / 2.0}]
    set best {}
    for {set step 0} {$step <= 400 && $best eq ""} {incr step} {
      set distance [expr {$step * 0.27}]
      foreach {dx dy} [list 0 0 $distance 0 -$distance 0 0 $distance 0 -$distance] {
        set x [expr {$core_lx + round(($x0 + $dx - $core_lx) / $site_width) * $site_width}]
        set y [expr {$core_ly + 2 * round(($y0 + $dy - $core_ly) / $row_height / 2.0) * $row_height}]
        if {[island_fits $x $y]} {
          set best [list $x $y]
          break
        }
      }
    }
    if {$best eq ""} {
      error "spares: no place for the island of grid point $column $row"
    }
    lappend islands $best
  }
}

# the island's cells, two rows of them, with their tie nets
set vt_gate L
set vt_buffer SL
set lower_row [list tielo1 TIELOx1 $vt_gate flop1 SDFHx1 $vt_gate nand1 NAND2x1 $vt_gate nand2 NAND2x1 $vt_gate \
  inv1 INVx1 $vt_gate aoi1 AOI22x1 $vt_gate buf1 BUFx4f $vt_buffer]
set upper_row [list tiehi1 TIEHIx1 $vt_gate flop2 SDFHx1 $vt_gate nor1 NOR2x1 $vt_gate nor2 NOR2x1 $vt_gate \
  inv2 INVx1 $vt_gate oai1 OAI22x1 $vt_gate]
set gap [expr {2 * $site_width}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [expr {int(round((double([lindex [$row getOrigin] 1]) / $dbu - $core_ly) / $row_height))}] [$row getOrient]
}
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm core_clk] getNet]
set made 0
set index 0
foreach island $islands {
  lassign $island x y
  set prefix spare_[format %02d $index]
  set low [odb::dbNet_create $block ${prefix}_tielo]
  set high [odb::dbNet_create $block ${prefix}_tiehi]
  foreach cells [list $lower_row $upper_row] offset {0 1} {
    set cell_x $x
    foreach {kind master vt} $cells {
      set master [$db findMaster ${master}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      set row_y [expr {$y + $offset * $row_height}]
      $inst setOrient [dict get $row_orient [expr {int(round(($row_y - $core_ly) / $row_height))}]]
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + double([$master getWidth]) / $dbu + $gap}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        # Until the stitch, the scan input reads the flop's own output: a pin on a dont_touch tie net cannot be moved
        # off it, and an open one is an unconstrained endpoint.
        if {[string match SDFH* [$master getName]]} {
          switch $pin {
            CLK { $iterm connect $clock }
            SE { $iterm connect $scan_enable }
            D { $iterm connect $low }
            QN - SI {
              set loop [$block findNet [$inst getName]_qn]
              if {$loop eq "NULL"} {
                set loop [odb::dbNet_create $block [$inst getName]_qn]
              }
              $iterm connect $loop
            }
          }
        } elseif {$kind eq "tielo1"} {
          $iterm connect $low
        } elseif {$kind eq "tiehi1"} {
          $iterm connect $high
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {[string match nand* $kind] || [string match aoi* $kind] ? $high : $low}]
        }
      }
      if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      incr made
    }
    if {$cell_x - $x > $island_width + 1e-6} {
      error "spares: an island row needs [format %.3f [expr {$cell_x - $x}]] um, more than spare_island_width"
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
puts "spares: [llength $islands] islands, $made cells, on a $columns x $rows grid of [format {%.1f x %.1f} $pitch_x $pitch_y] um"

# Measure how far a standard cell can lie from the nearest island.
set worst 0.0
set worst_at {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach island $islands {
    lassign $island x y
    set d [expr {hypot($cx - $x - $island_width / 2.0, $cy - $y - $island_height / 2.0)}]
    if {$d < $nearest} {
      set nearest $d
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_at [format "%.1f %.1f" $cx $cy]
  }
}
puts [format "spares: every placed cell lies within %.1f um of an island, the farthest at %s" $worst $worst_at]
if {$worst > $spare_reach} {
  error [format "spares: a cell lies %.1f um from the nearest island, more than %.1f" $worst $spare_reach]
}

write_spare_list $block $out/spares.txt
check_spares 3_spare_cells $out/spares.txt
write_db $out/3_spare_cells.odb
