include = "signoff/qrd_compact.limits.toml"
design = "build/qrd_compact/design.json"

[files]
synth = "build/qrd_compact/synth/qrd.v"
def = "build/qrd_compact/final.def"
gds = "build/qrd_compact/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["grades/qrd_compact.tcl", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grades/qrd_compact.tcl", "constraints/shift.sdc"]

# port budgets in scan shift, as in functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.47]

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

# qrd's own goals, measured on this level's layout: power and macro power at TT on the workload, synthesized cells,
# and the block's share of the 3% static drop limit, which leaves the top at least 1.0% on each rail
[[goal]]
figure = "power_mw"
max = 65

[[goal]]
figure = "macro_power_mw"
max = 35

[[goal]]
figure = "synth_cells"
max = 56000

[[goal]]
figure = "ir_drop_pct"
max = 2.0
