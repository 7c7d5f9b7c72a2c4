# qrd grade: 1.064 GHz

# core clock and port budgets (ps)
set core_clk_period 940
set shift_clk_period 10000
set uncertainty_setup 28
set uncertainty_hold 10
set stream_in_budget 420
set stream_out_budget 610
set control_budget 470
set scan_shift_budget 2000

# synthesis: the clock that the adders, products and squares are built for, and the price of wire
set synth_clock_period 940
set synth_wire_price 0

# Vt and placement
set placement_density 0.56
set placement_routability 0
set setup_margin 0
