# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Routed design with the spare islands framed](runs/spares_routed.png)

This is release 1.3 of the block: release 1.2's function, trailer bit 10
(`first_of_burst`) included, now in the RTL, laid out anew in the frozen outline with
release 1.2's pins, 45 islands of spare cells for later metal-only changes, and a
global route with no overflow (`doc/specification.rst`, Spare cells; Scan, clock tree
and routing). Release 1.3 is commit `34c18a0`. The whole sign-off of its layout with
`--record` ended SIGNOFF PASS with 28 checks passing and nothing open, and
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `34c18a0` rebuilt the
layout with the same figures, passed every own check and ended SIGNOFF PASS under the
release bars (29 checks, record 15 of 15) in 16 minutes on 8 threads
(`runs/2026-12-20-release-1.3.rst`). CI passed on the same commit in 6 minutes. Later
commits change documents only.

Releases 1.2, 1.1 and 1.0 stay buildable from their commits `5135d8b`, `c14e718` and
`d6b0d5a`, whose own READMEs give their figures; release 1.2 was a functional ECO on
release 1.1's layout. Tags made for them in earlier copies of the repository did not
reach this one, so the commits are the reference.

## Targets and results

The figures come from the sign-off run of the release 1.3 layout and from the own
checks run on the same layout; release 1.2's figures beside them come from its own
record. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +22.8 ps (`func`; +31.4 in release 1.2), +7.73 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.8 ps at FF in both modes | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 12.6 ps of port skew (47 allowed), 24.0 ps of skew | sign-off `clocks` |
| Memory clock pins, behind their gates | about 30 ps of the flops' mean, 40 ps judged | -7 to +7 ps at SS, -2 to +9 ps at FF, 16 pins | `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Power on the workload, TT | <= 65 mW | 58.07 mW, the 585 spare cells about 0.19 mW of it (58.11 in release 1.2) | sign-off `power`, `goals`; `make spare-report` |
| Memory power | <= 35 mW | 29.86 mW: Liberty on the workload, 13.86, plus 2 mW specified for each of the eight | sign-off `power`, `goals` |
| Static IR drop, the block's share | <= 2.0% per rail of the 3% limit | 1.28% VDD, 1.23% VSS | sign-off `ir`, `goals` |
| Synthesized cells | <= 56,000 | 54,242 | sign-off `size`, `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: setup +77.1 ps (write, SS), hold +9.2 ps (FF), 0 exceptions | `make check-regfile-final` |
| SLVT share | <= 32% of cells | 16.6% of the final cells, 15.0% of the placed cells | `make check-slvt` |
| Outline | rectangle 3:2, frozen | 176.58 x 117.72 um (20,787 um2), 49.3% at the start, 55.7% routed | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | release 1.2's outline, pins, order and supply pins | the abstract matches release 1.2's in all 157 pins and their shapes | `make check-abstract`, `make check-floorplan` |
| Spare cells | islands within about 20 um of every cell, outside macros, halos, strips and `u_col_mem2`'s north-east corner | 45 islands of 13 cells (585, 74.8 um2, 0.71% of the cell area), every cell within 15.6 um; the list held by every stage | `make check-spares spare-report check-spare-table` |
| Global routing | no overflow, no reserve allowance | 0 edges over the reserve; 2 with the reserve raised to 35%, none over `u_col_mem2`'s corner (216 and 36 in release 1.1) | `make route`, `make congestion-probe` |
| Scan | 8 chains within 10% | 8 chains of 884 or 885 flops, the 90 spare flops among them; shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12, `burst_start` among them; 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535, second `mixed` seed | 4 of 4 pass; under `tone_count` 0, tone 65,537 has no `first_of_burst` | `make soak` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20 caught; 98.9% of lines, 97.0% of branches | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | synthesized and placed netlists, and the final netlist in sign-off | sign-off `equiv`, `rtl`; `make equiv equiv-placed` |
| Hand-off views | Liberty within the block's port timing | within 1.1 ps at SS and FF in func and shift mode (3 ps allowed) | `make check-views` |
| Control outputs after reset, four-state gate netlist | none unknown | none unknown on the final netlist | `make xcheck-netlist` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | `make check-schedule` |

The SRAM macros have typical-only timing views and no layout. Their power in sign-off
is what their Liberty charges on the workload (mostly 1.345 pJ on each edge of a
clock pin that its gate lets through) plus 2 mW each that the specification adds;
release 1.0's README called that 2 mW an SRAM, which was wrong. Every figure that
rests on them (paths through them, IR drop and power) is an estimate.

## Hand-off

The top-level owner places four instances, one per component carrier, and reads
`doc/integration.rst` for the outline, pins, supply straps, clock insertion, port
budgets, reset, scan, hold margin and the spare islands. The hand-off is release
1.3; its abstract replaces release 1.2's in place. No GDS, netlist or SPEF is
committed; `make handoff` builds the views from this repository into
`build/flow/views/`.

| View | File | Built by |
|---|---|---|
| Layout | `qrd.gds` | `make handoff` (from `make gds`) |
| Abstract | `qrd.lef` | `make handoff` |
| Final netlist | `qrd.v` | `make handoff` (from `make final`) |
| Timing models, SS and FF | `qrd_SS.lib`, `qrd_FF.lib` | `make handoff`, one session a corner |
| Parasitics, SS and FF | `qrd_SS.spef`, `qrd_FF.spef` | `make handoff` |
| Constraints of both modes | `qrd_func.sdc`, `qrd_shift.sdc` | `make handoff` |
| Scan chain order | `build/flow/scan_chains.txt` | `make stitch` |
| Spare cells | `build/flow/reports/spares.rpt`, `doc/spares.rst` | `make spare-report`, `make spare-table` |

`make check-views` holds the abstract to the final DEF and each timing model to the
block's own port timing, `make check-abstract` holds the abstract to release 1.2's,
and `make signoff` builds and checks all of them.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`, with rows DR-35 to
DR-39 for release 1.3), the RTL of every unit and its freeze with three reasoned
changes since, the last of them release 1.2's `first_of_burst` folded in, the
bit-exact model and the testbench with twelve sign-off runs and four long runs
(`doc/verification.rst`), the static program with its proof, constraints for both
modes, synthesis, the floorplan in the frozen outline with release 1.2's pins, power
grid, placement with the corner caps, the spare islands and their list, scan
stitching, clock tree with the memory clock gates, routing with no overflow, the
post-route ECO stage for hold, GDS, the functional-ECO tools with their own checks,
the hand-off views with their checks, the integration notes with the spare table,
and the whole sign-off of release 1.3 (`qrd`) with every goal, which passes.

Open: nothing is on a pending list. These remain as listed limits. The flat timing of
four instances in a top has not been run, so the 6 ps hold margin rests on figures
seen on other blocks. No ECO has used the spare islands yet: the ECO stages still add
new cells, and mapping a patch onto the islands is the next ECO's work. The netlist
is built for two-state simulation; the four-state reset run on the final netlist
shows no unknown control output, but other outputs are not checked there
(`tools/README.rst`). The long runs do not combine the sequence wrap with
backpressure, reset or dropped packets, and sign-off does not run them, so only
`make soak` catches a flag taken from the wrapping position
(`doc/verification.rst`). The three surviving mutants and the bench's weaker checks
are listed in `doc/verification.rst`. The patch search's hold-buffer branch has run
only on a hand-made pair. The memories' power and drop are estimates.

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
| `make soak` | the long runs: a full burst, the sequence wrap, the dropped count's saturation and the second `mixed` seed |
| `make synth`, `make place`, `make gds` | synthesis, placement, and the routed layout with its GDS |
| `make eco` | the post-route ECO stage on the routed database (part of `make gds`) |
| `make check-floorplan check-slvt check-regfile` | own checks of the placed design |
| `make check-regfile-final check-scan-shift check-clock` | register file, scan shift and clock report of the final layout |
| `make equiv equiv-placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make handoff check-views` | the hand-off views and their check |
| `make xcheck-netlist` | the reset test in four states on a final netlist |
| `make check-first-of-burst-bug` | a copy with the flag taken from the burst position, which must fail `burst_start` and `soak_wrap` |
| `make check-abstract` | the abstract against release 1.2's outline and pins |
| `make check-spares spare-report spare-table` | the spare list against the final database, the spare report, and `doc/spares.rst` from it |
| `make congestion-probe` | the final global route again with a 35% reserve, and the edges over `u_col_mem2`'s corner |
| `make check-eco-patch check-eco-list` | the functional-ECO tools on their small cases in `tests/cases` |
| `make eco-src eco-synth eco-patch eco-layout eco-checks` | a functional ECO on this release's routed database, with its patches as `ECO_PATCHES` and the other settings of `flow/functional_eco.mk` |
| `make signoff` | everything from a clean checkout: the layout to GDS and views, the own checks and the whole sign-off of `qrd` (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `python3 scripts/flop_inverters.py build/flow/synth/qrd.v` | the inverters behind flip-flops, and why each stays |
| `make picture` | `runs/placed.png`, `runs/routed.png` and `runs/spares_routed.png` of this release |

The test command is `.ci/run`, which runs `make ci`.
