# Goosander-QRD limits, compact derivative (qrd in a smaller outline)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for static drop
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# input stream from the channel estimator
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# output stream to the detector
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
load_ff = 10

# reset and scan enable
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.47]

# scan ports in functional mode, timed as scan enable
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained workload
[[goal]]
figure = "bench_cycles_per_decomposition"
max = 96

# compact outline at 52% starting utilization of release 1.5's netlist: 172.53 x 115.02 um
[[goal]]
figure = "die_area_um2"
min = 19840
max = 19850
