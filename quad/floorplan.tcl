# Trial top qrd_quad: floorplan of four instances of the level's abstract in one column

source flow/settings.tcl
source quad/settings.tcl
source quad/kit.tcl
set out $::env(QUAD_DIR)

read_verilog $::env(QUAD_NETLIST)
link_design $quad_top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

set master [[ord::get_db] findMaster qrd]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "quad: cell qrd %.3f x %.3f um from the abstract" $width $height]

# Side channels: the keep-out in front of the stream pins, a column of repeaters and the tracks of the vertical nets
# (the joins, scan_en and the clock) on M5.
set side_tracks [expr {$quad_side_nets * 0.048}]
set side_need [expr {$quad_pin_reach + 2 * $quad_buffer_width + $side_tracks}]
set side [up $side_need $quad_grid_x]
puts [format "quad: side channels %.3f um: keep-out %.2f + repeater column %.3f + %d tracks on M5 %.3f = %.3f, to the grid %.3f" \
  $side $quad_pin_reach [expr {2 * $quad_buffer_width}] $quad_side_nets $side_tracks $side_need $quad_grid_x]

# Channel below each instance: the keep-out in front of its south pins, rows for the channel's cells and the ring.
set channel_rows [expr {int(ceil($quad_channel_cells * $quad_buffer_width / ($width * $quad_channel_fill)))}]
set channel_need [expr {$quad_pin_reach + $channel_rows * $row_height + $quad_halo}]
set pitch [up [expr {$height + $channel_need}] $quad_grid_y]
set channel [expr {$pitch - $height}]
set first_channel [up $channel_need $quad_grid_y]
puts [format "quad: channels %.3f um high between the instances and %.3f um below the first: keep-out %.2f + %d rows for %d cells at %.0f%% fill + ring %.2f = %.3f, pitch %.3f on the %.2f grid" \
  $channel $first_channel $quad_pin_reach $channel_rows $quad_channel_cells [expr {100 * $quad_channel_fill}] $quad_halo \
  $channel_need $pitch $quad_grid_y]

set die_width [expr {2 * $side + $width}]
set die_height [expr {$first_channel + ($quad_carriers - 1) * $pitch + $height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "quad: die %.3f x %.3f um, %d instances in one column" $die_width $die_height $quad_carriers]

# Unflipped instances, R0 as the integration guide asks: its strap positions and pin edges hold for R0 only.
for {set carrier 0} {$carrier < $quad_carriers} {incr carrier} {
  set inst [$block findInst u_carrier$carrier]
  set x $side
  set y [expr {$first_channel + $carrier * $pitch}]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "quad: u_carrier%d at (%.3f, %.3f), R0" $carrier $x $y]
}

# the centre of an instance pin, in um
proc pin_centre {carrier pin} {
  set iterm [[$::block findInst u_carrier$carrier] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "quad: u_carrier$carrier has no pin $pin"
  }
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Streams straight across from each instance's pins to the west and east edges, on M4.
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^c(\d)_(.*)$} $name -> carrier pin]} continue
  if {![string match *_axis_* $pin]} continue
  lassign [pin_centre $carrier $pin] x y
  set west [expr {$x < $side + $width / 2}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$west ? 0.042 : $die_width - 0.042}] $y] \
    -pin_size {0.084 0.024}
  incr placed
}

# The chains' inputs on the south edge, straight below u_carrier0's pins, on M5.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^c\d_} $name] || [string match scan_out* $name] || $name in {scan_en core_clk}} continue
  lassign [pin_centre 0 $name] x y
  place_pin -pin_name $name -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
  incr placed
}

# Each carrier's reset on the west edge in the channel below it, and the chains' outputs beside u_carrier3's reset,
# on M4, four tracks apart and centred in the channel.
for {set carrier 0} {$carrier < $quad_carriers} {incr carrier} {
  set names [list c${carrier}_core_rst_n]
  # The shared clock and scan_en enter midway up the column, so that their farthest instance pins are half the
  # column away: the clock tree is the shorter, and with it the variation that its derate puts on every path.
  if {$carrier == $quad_carriers / 2} {
    lappend names core_clk scan_en
  }
  if {$carrier == $quad_carriers - 1} {
    foreach bterm [$block getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set step 0.192
  set bottom [expr {$carrier ? $first_channel + $carrier * $pitch - $channel : 0}]
  set high [expr {$carrier ? $channel : $first_channel}]
  set first [expr {$bottom + $high / 2 - $step * ([llength $names] - 1) / 2}]
  set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0.042 $first] -pin_size {0.084 0.024}
    set first [expr {$first + $step}]
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "quad: placed $placed of [llength [$block getBTerms]] top pins"
}
puts "quad: $placed top pins placed"

# Keep the integration guide's channel free in front of each pin group: the stream windows and the south window.
set groups {{west s_axis_*} {east m_axis_*} {south *}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach edge {west east south} {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      set ibox [$inst getBBox]
      set on [dict create west [expr {$bx - [$ibox xMin] < 0.2 * $dbu}] east [expr {[$ibox xMax] - $bx < 0.2 * $dbu}] \
        south [expr {$by - [$ibox yMin] < 0.2 * $dbu}]]
      if {![dict get $on $edge]} continue
      set along [expr {$edge eq "south" ? $bx : $by}]
      if {$low eq "" || $along < $low} { set low $along }
      if {$high eq "" || $along > $high} { set high $along }
    }
    if {$low eq ""} continue
    set reach [expr {round($quad_pin_reach * $dbu)}]
    set ibox [$inst getBBox]
    switch $edge {
      west { set box [list [expr {[$ibox xMin] - $reach}] $low [$ibox xMin] $high] }
      east { set box [list [$ibox xMax] $low [expr {[$ibox xMax] + $reach}] $high] }
      south { set box [list $low [expr {[$ibox yMin] - $reach}] $high [$ibox yMin]] }
    }
    odb::dbBlockage_create $block {*}$box
  }
}
puts "quad: [llength [$block getBlockages]] keep-outs in front of the pin groups"

write_db $out/quad_1_floorplan.odb
