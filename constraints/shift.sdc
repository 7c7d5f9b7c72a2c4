# qrd scan shift mode (times in ps, loads in fF), with the numbers of the grade file read before it

# core clock
create_clock -name core_clk -period $shift_clk_period [get_ports core_clk]
set_clock_uncertainty -setup $uncertainty_setup [get_clocks core_clk]
set_clock_uncertainty -hold $uncertainty_hold [get_clocks core_clk]

# Hold scan_en high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their Liberty views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports m_axis_*]

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max $scan_shift_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_shift_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# input stream
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max $stream_in_budget $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -max $stream_out_budget $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# reset
set_input_delay {*}$outside -max $control_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
