include = "signoff/qrd_1g2.limits.toml"
design = "build/qrd_1g2/design.json"

[files]
synth = "build/qrd_1g2/synth/qrd.v"
def = "build/qrd_1g2/final.def"
gds = "build/qrd_1g2/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["grades/qrd_1g2.tcl", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grades/qrd_1g2.tcl", "constraints/shift.sdc"]

# port budgets in scan shift, as in functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.541]
output_ns = [0.0, 0.541]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.417]

# scan ports at a fifth of the 10 ns shift clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Own goals of the grade: the energy of a decomposition of qrd's 65 mW at 940 ps, taken at 833 ps, its memory share
# likewise, the cells that the frozen outline holds, and the block's share of the 3% static drop limit
[[goal]]
figure = "power_mw"
max = 73

[[goal]]
figure = "macro_power_mw"
max = 39

[[goal]]
figure = "synth_cells"
max = 60000

[[goal]]
figure = "ir_drop_pct"
max = 2.0
