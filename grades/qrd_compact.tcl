# qrd_compact level: qrd's grade in the outline of 52% starting utilization

# core clock and port budgets (ps), as qrd
set core_clk_period 940
set shift_clk_period 10000
set uncertainty_setup 28
set uncertainty_hold 10
set stream_in_budget 420
set stream_out_budget 610
set control_budget 470
set scan_shift_budget 2000

# synthesis, as qrd
set synth_clock_period 940
set synth_wire_price 0

# Vt and placement. Spread the cells at 0.54, because at qrd's 0.56 the congestion probe found four crowded edges in
# the band between the column memories and at 0.54 none.
set placement_density 0.54
set placement_routability 0
set setup_margin 0

# outline: 3,115 sites by 410 rows inside a 2.16 um margin
set die_width 172.53
set die_height 115.02
set outline_kind derived

# pins: qrd's edges, layers, order and pitch, each stream centred between the memories of its edge
set pin_script flow/pins_qrd_compact.tcl
set abstract_table tests/cases/qrd_compact_abstract_pins.txt
set abstract_edges tests/cases/release_1.2_abstract_pins.txt

# macros, each pin edge on an M5 track. Halos, strips, corner caps and column gap keep qrd's values, which this
# level's layout confirms: no overflow, no crowded probe edge at the caps, and the hold buffers of the routed repair
# placed legally.
set macro_halo 1.08
set hold_buffers_per_pin 2
set hold_fill 0.5
set column_gap 24.0
set corner_reach {8.0 8.0 6.0}
set corner_density 35
set macro_pin_track_pitch 0.048

# power grid. Start the M8 straps 1.84 um into the core, so that two VSS straps cross the north column memories as
# in qrd; from qrd's 4.0 the lower outline keeps one, and VSS dropped 1.72% at u_col_mem1 against 1.11%.
set strap_m8 {1.6 21.6 1.84}

# congestion probe windows, x0 y0 x1 y1 in um: the north-east corner of u_col_mem2, and the band between the north
# and south column memories
set congestion_corner {64 28 84 42}
set congestion_band {65.88 30.16 106.64 84.816}

# clock tree. Widen the memory gates' window, because in this outline u_in_mem1's nearest free branch brings its
# clock pins 12.6 ps after the flops' mean at the clock stage, and the next is 45 um away.
set clock_gate_window 14
