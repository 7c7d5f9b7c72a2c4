# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Routed design](runs/routed.png)

This is release 1.1 of the block: release 1.0 with the memory clock pins gated, the
netlist recovered to 54,318 cells and the block's share of the static drop judged,
on the same frozen outline and pins. The whole sign-off with `--record` of the
layout that the scripts of commit `46db16d` built ended SIGNOFF PASS with every
check and every goal passing and nothing open (`runs/2026-12-20-release-1.1.rst`).
Release 1.1 is commit `c14e718`, tagged `v1.1`: `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of it rebuilt that layout with the same figures, passed every
own check and ended SIGNOFF PASS under the release bars, with nothing open, in 17
minutes on 8 threads (same record).

Release 1.0 stays buildable from its commit `d6b0d5a` (tag `v1.0`), whose own
README gives its figures.

## Targets and results

The figures come from the sign-off run of commit `46db16d` and from the own checks
run on the same layout. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +31.4 ps (`func`), +7.72 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.5 ps at FF in both modes | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 17.9 ps of port skew (47 allowed), 27.9 ps of skew | sign-off `clocks` |
| Memory clock pins, behind their gates | about 30 ps of the flops' mean, 40 ps judged | -3 to +14 ps at SS, +1 to +10 ps at FF, 16 pins | `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Power on the workload, TT | <= 65 mW | 58.09 mW (93.38 in release 1.0) | sign-off `power`, `goals` |
| Memory power | <= 35 mW | 29.91 mW: Liberty on the workload, 13.91, plus 2 mW specified for each of the eight (63.20 in release 1.0) | sign-off `power`, `goals` |
| Static IR drop, the block's share | <= 2.0% per rail of the 3% limit | 1.28% VDD, 1.18% VSS (2.69% and 2.30% in release 1.0) | sign-off `ir`, `goals` |
| Synthesized cells | <= 56,000 | 54,318 (61,739 in release 1.0) | sign-off `size`, `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: setup +75.1 ps (write, SS), hold +10.4 ps (FF), 0 exceptions | `make check-regfile-final` |
| SLVT share | <= 32% of cells | 19.9% (placed) | `make check-slvt` |
| Outline | rectangle 3:2, frozen | 176.58 x 117.72 um (20,787 um2), 49.3% at the start, 56.0% routed | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | streams west and east, clock, reset and scan south | as specified | `make check-floorplan` |
| Scan | 8 chains within 10% | 8 chains of 872 or 873 flops, shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12 on the RTL, 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535 | 3 of 3 pass | `make soak` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20 caught; 98.9% of lines, 96.9% of branches | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | pass | sign-off `equiv`, `rtl`; `make equiv equiv-placed` |
| Hand-off views | Liberty within the block's port timing | within 1.7 ps at SS and FF (3 ps allowed) | `make check-views` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | `make check-schedule` |

The SRAM macros have typical-only timing views and no layout. Their power in sign-off
is what their Liberty charges on the workload (mostly 1.345 pJ on each edge of a
clock pin that its gate lets through) plus 2 mW each that the specification adds;
release 1.0's README called that 2 mW an SRAM, which was wrong. Every figure that
rests on them (paths through them, IR drop and power) is an estimate.

## Hand-off

The top-level owner places four instances, one per component carrier, and reads
`doc/integration.rst` for the outline, pins, supply straps, clock insertion, port
budgets, reset, scan and hold margin. No GDS, netlist or SPEF is committed; the views
are built from this repository into `build/flow/views/`.

| View | File | Built by |
|---|---|---|
| Layout | `qrd.gds` | `make handoff` (from `make gds`) |
| Abstract | `qrd.lef` | `make handoff` |
| Final netlist | `qrd.v` | `make handoff` (from `make final`) |
| Timing models, SS and FF | `qrd_SS.lib`, `qrd_FF.lib` | `make handoff`, one session a corner |
| Parasitics, SS and FF | `qrd_SS.spef`, `qrd_FF.spef` | `make handoff` |
| Constraints of both modes | `qrd_func.sdc`, `qrd_shift.sdc` | `make handoff` |
| Scan chain order | `build/flow/scan_chains.txt` | `make stitch` |

`make check-views` holds the abstract to the final DEF and each timing model to the
block's own port timing, and `make signoff` builds and checks all of them.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`, with rows DR-26 to
DR-29 for release 1.1), the RTL of every unit and its freeze with two reasoned
changes since (the second gates the memory clocks), the bit-exact model and the
testbench with twelve sign-off runs and three long runs (`doc/verification.rst`),
the static program with its proof, constraints for both modes, synthesis, the
floorplan in the frozen outline, power grid, placement, scan stitching, clock tree
with the memory clock gates, routing, the post-route ECO stage for hold, GDS, the
hand-off views with their check, the integration notes (`doc/integration.rst`,
with the new power, supply current, drop share and memory clock gates), and the
whole sign-off with the release 1.1 goals, which passes.

Open: nothing is on a pending list. These remain as listed limits. The flat timing of
four instances in a top has not been run, so the 6 ps hold margin rests on figures
seen on other blocks. The netlist is built for two-state simulation, so a four-state
simulation of it may show unknowns where the RTL's shows values (`tools/README.rst`).
The long runs do not combine the sequence wrap with backpressure, reset or dropped
packets (`doc/verification.rst`). The three surviving mutants and the bench's
weaker checks are listed in `doc/verification.rst`. The views check compares the
functional mode only.

## Using the repository

The project needs `signoff` (the sign-off command) and the tools that `tools/`
names; `tools/README.rst` gives their versions and which tool runs each step.
`make` rebuilds every result from the committed files into `build/`.

| Command | Result |
|---|---|
| `make program` | the sequencer's program from `scripts/schedule.py` |
| `make check-program check-schedule` | the committed program matches its generator and passes its proof |
| `make bench` | the testbench on the RTL, as sign-off runs it |
| `make function` | bench, coverage and mutants through sign-off |
| `make xcheck` | four-state runs of the bench |
| `make soak` | the long runs: a full burst, the sequence wrap and the dropped count's saturation |
| `make synth`, `make place`, `make gds` | synthesis, placement, and the routed layout with its GDS |
| `make eco` | the post-route ECO stage on the routed database (part of `make gds`) |
| `make check-floorplan check-slvt check-regfile` | own checks of the placed design |
| `make check-regfile-final check-scan-shift check-clock` | register file, scan shift and clock report of the final layout |
| `make equiv equiv-placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make handoff check-views` | the hand-off views and their check |
| `make signoff` | everything from a clean checkout to GDS and views, the own checks and the whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `python3 scripts/flop_inverters.py build/flow/synth/qrd.v` | the inverters behind flip-flops, and why each stays |
| `make picture` | `runs/placed.png` and `runs/routed.png` |

The test command is `.ci/run`, which runs `make ci`.
