# Settings of the trial top qrd_quad: four instances of one level in a column, from the level's hand-off views

set quad_top qrd_quad
set quad_carriers 4

# Instance origins stay on the grid that keeps the block's pins on the top's tracks and rows: x on multiples of the
# site (0.054), M3 (0.036), M5 (0.048) and M7 (0.064) pitches, y on multiples of the row (0.27), M4 (0.048) and M6
# (0.064) pitches, all from the platform's track offsets.
set quad_grid_x 1.728
set quad_grid_y 4.32

# Keep-out in front of each pin group of an instance, as the integration guide asks: no top cell within this depth of
# the west and east stream windows and the south control window.
set quad_pin_reach 4.32
# The block's own ring between its die edge and core, which carries only its pins' wires.
set quad_halo 2.16

# Repeaters of the top's long nets: the width that the channels are sized by, the layer whose wires the estimates take
# (the top's long nets run on M4 to M7 in the channels), and the longest unbuffered wire in um, a little under the
# 174 um that the repair's own rule of thumb (RSZ-0065) gives for ASAP7's buffers on these wires.
set quad_buffer_width 0.486
set quad_wire_layer M5
set quad_repeater_spacing 0
set quad_repeater_slew 150
set quad_weak_buffers {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_* HB*}
# Cells that the channel below each instance holds: one repeater on each chain into and out of the instance, and the
# clock, scan-enable and reset buffers.
set quad_channel_cells 20
# Share of a channel's rows that its cells may fill.
set quad_channel_fill 0.25
# vertical nets in a side channel: eight joins, scan_en and the clock
set quad_side_nets 10

# clock tree of the top: the four core_clk pins are its sinks, each with the block's insertion from its Liberty view
set quad_clock_root BUFx16f_ASAP7_75t_L
set quad_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set quad_clock_layer M5
set quad_clock_max_skew 5

# routing
set quad_signal_layers M2-M7
set quad_clock_layers M4-M7
set quad_route_time_limit 1200
set quad_hold_margin 5

# bad copies of the flat check: the two stages that put about 50 ps at SS ahead of u_carrier0's pin (54 ps on
# qrd_1g2, where two BUFx2 gave 66 ps and one 40 ps), the buffer of the join copy's chain ahead of u_carrier3's pin,
# and a lower bound of one of its stages' delay at FF, by which the join copy counts its stages
set quad_clock_late_cells BUFx2_ASAP7_75t_SL,BUFx4_ASAP7_75t_R
set quad_bad_cell BUFx2_ASAP7_75t_R
set quad_bad_stage_ff 12
