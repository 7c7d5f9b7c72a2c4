# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Routed design](runs/routed.png)

This is release 1.0 of the block, tagged `v1.0`. The block is signed off: the whole
sign-off of the layout that the scripts of commit `ac07575` built, in the frozen
outline and with the post-route ECO stage, ended SIGNOFF PASS with every check
passing (`runs/2026-12-20-eco-hold.rst`). Later commits change the hand-off views,
the own checks, the long runs of the testbench and the documents, and rebuild the
same layout. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `v1.0`
(commit `d6b0d5a`) rebuilt that layout with the same figures, passed every own check
and ended SIGNOFF PASS under the release bars, with nothing open, in 14 minutes on 8
threads (`runs/2026-12-20-release-1.0.rst`).

## Targets and results

The figures come from that sign-off run (commit `ac07575`) and from the own checks
run on the same layout. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +24.4 ps (`func`), +7.73 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.2 ps at FF in both modes | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 13.1 ps of port skew (47 allowed), 22.1 ps of skew | sign-off `clocks` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: setup +58.0 ps (write, SS), hold +9.7 ps (write, FF), 0 exceptions | `make check-regfile-final` |
| SLVT share | <= 32% of cells | 9.8% (placed) | `make check-slvt` |
| Outline | rectangle 3:2, 52% at the start, frozen | 176.58 x 117.72 um (20,787 um2), 52.1% at the start, 58.6% routed | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | streams west and east, clock, reset and scan south | as specified | `make check-floorplan` |
| Scan | 8 chains within 10% | 8 chains of 872 or 873 flops, shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 2 mW an SRAM | 2.69% VDD, 2.30% VSS (estimate, SRAM power assumed) | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12 on the RTL, 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535 | 3 of 3 pass, 66,066 tones across the wrap | `make soak` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20 caught; 98.9% of lines, 96.9% of branches | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | pass | sign-off `equiv`, `rtl` |
| Hand-off views | Liberty within the block's port timing | within 1.2 ps at SS and FF (3 ps allowed) | `make check-views` |
| Power on the workload | | 93.4 mW at TT (SRAMs at 2 mW each, an estimate) | sign-off `power` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | `make check-schedule` |
| Synthesized cells | about 50,000 planned | 61,739 (planned size corrected) | sign-off `size`, `runs/trial_synthesis.rst` |

The SRAM macros have typical-only timing views and no layout, so every figure that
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

Closed: the specification, interface and review table (`doc/`), the RTL of every
unit and its freeze with one reasoned change since, the bit-exact model and the
testbench with twelve sign-off runs and three long runs (`doc/verification.rst`),
the static program with its proof, constraints for both modes, synthesis, the
floorplan in the frozen outline, power grid, placement, scan stitching, clock tree,
routing, the post-route ECO stage for hold, GDS, the hand-off views with their
check, the integration notes, and the whole sign-off, which passes.

Open: nothing is on a pending list. These remain as listed limits. The flat timing of
four instances in a top has not been run, so the 6 ps hold margin rests on figures
seen on other blocks. The long runs do not combine the sequence wrap with
backpressure, reset or dropped packets (`doc/verification.rst`). The three
surviving mutants and the bench's weaker checks are listed in
`doc/verification.rst`. The block's own IR drop leaves the top 0.31% on VDD within
the 3% limit (`doc/integration.rst`).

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
| `make picture` | `runs/placed.png` and `runs/routed.png` |

The test command is `.ci/run`, which runs `make ci`.
