include = "signoff/qrd_eco2.limits.toml"
name = "qrd_eco2"
design = "eco/design.json"

# the ECO's layout, and the patched RTL synthesized with the release's settings as the reference netlist
[files]
synth = "build/eco2/synth/qrd.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# scan ports, timed as scan_en in functional mode and at a fifth of the 10 ns shift clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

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

# Release 1.3's final layout is frozen: the ECO changes connections and wires only, on spare cells that the layout
# already holds. The start is a copy of release 1.3's final DEF in the ECO's folder.
[frozen]
start = "build/eco2/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO on release 1.3's masks: the changed nets are routed on M2 to M5"

# ECO targets: no base cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.3 targets: power and macro power at TT on the workload, synthesized cells, and the block's share of the
# 3% static drop limit, which leaves the top at least 1.0% on each rail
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
