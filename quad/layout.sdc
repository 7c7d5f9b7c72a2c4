# qrd_quad trial top, constraints of its layout (times in ps, loads in fF), with the numbers of the grade file read
# before it. The ports carry no delays here: the flat timing check budgets them from its own measurements.

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup $uncertainty_setup [get_clocks core_clk]
set_clock_uncertainty -hold $uncertainty_hold [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports c*_m_axis_*]
