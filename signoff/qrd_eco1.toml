include = "signoff/qrd_eco1.limits.toml"
design = "eco/design.json"

# the ECO's layout, and the patched RTL synthesized with the release's settings as the reference netlist
[files]
synth = "build/eco1/synth/qrd.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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

# Release 1.1's final layout is frozen. The exceptions are the ECO's own list (build/eco1/reports/eco1_cells.txt):
# the new registers, which are new sinks of the clock tree, and the cells that the patch left without a load.
# make check-eco1-list compares this list with the ECO's.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # new registers, new sinks of the clock tree on their twins' leaf nets
  "u_in.burst_open_q$_DFFE_PP_",
  "u_seq.context_first_of_burst[0]$_DFFE_PP_",
  "u_seq.context_first_of_burst[1]$_DFFE_PP_",
  "u_seq.context_first_of_burst[2]$_DFFE_PP_",
  "u_seq.context_first_of_burst[3]$_DFFE_PP_",
  "u_seq.context_first_of_burst[4]$_DFFE_PP_",
  "u_seq.context_first_of_burst[5]$_DFFE_PP_",
  "u_seq.context_first_of_burst[6]$_DFFE_PP_",
  "u_seq.context_first_of_burst[7]$_DFFE_PP_",
  "u_seq.out_first_of_burst$_DFF_P_",
  # removed: the AND2 that drove zero into trailer bit 10 of both output memories lost its only loads
  "_072337_",
]
reason = "first functional ECO (trailer bit 10, first_of_burst) on release 1.1's routed database"

# ECO targets: the patch's size, no base cell moved, and release 1.1's targets
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1 targets: power and macro power at TT on the workload, synthesized cells, and the block's share of the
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
