# qrd_1g2 grade: 1.2 GHz, the same outline and pins as qrd

# core clock and port budgets (ps): the port budgets keep their share of the period, the uncertainty stays absolute
set core_clk_period 833
set shift_clk_period 10000
set uncertainty_setup 28
set uncertainty_hold 10
set stream_in_budget 372
set stream_out_budget 541
set control_budget 417
set scan_shift_budget 2000

# synthesis: the clock that the adders, products and squares are built for, and the price of wire
set synth_clock_period 833
set synth_wire_price 0.5

# Vt and placement
set placement_density 0.56
set placement_routability 0
set setup_margin 0

# The chains' inputs get 12 ps of hold beyond the ECO's margin: in the release 1.8 trial top, budgets counted from the
# instances' mean clock arrival left scan_in[7] at -1.86 ps at FF, against +10.4 ps in sign-off.
set eco_scan_in_hold_margin 12
