# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Routed design](runs/eco1_routed.png)

This is release 1.2 of the block: release 1.1 with trailer bit 10, `first_of_burst`,
which marks the first tone of each burst, added as a functional ECO on release 1.1's
routed database. The base is release 1.1 (commit `c14e718`), whose RTL,
scripts and layout stay as they were: `make` still builds them into `build/flow`, and
the ECO builds from that layout into `build/eco1` (`doc/specification.rst`, Functional
ECO). The ECO adds 35 cells, removes one and moves none, and keeps release 1.1's
timing, power and drop. The whole sign-off with `--record` of the ECO's layout
(`signoff/qrd_eco1.toml`, level `qrd_eco1`) ended SIGNOFF PASS with every check and
goal passing and nothing open (`runs/2026-12-20-release-1.2.rst`). Release 1.2 is
commit `5135d8b`: `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of it built release 1.1 and then the ECO with the same figures, passed every
own check on both, and ended SIGNOFF PASS under the release bars for `qrd` (29
checks, record 15 of 15) and for `qrd_eco1` (30 checks, record 15 of 15), with
nothing open, in 35 minutes on 8 threads (same record). Later commits change documents only.

Releases 1.1 and 1.0 stay buildable from their commits `c14e718` and `d6b0d5a`, whose
own READMEs give their figures. Tags made for them in earlier copies of the repository
did not reach this one, so the commits are the reference.

## Targets and results

The figures come from the sign-off run of the ECO's layout, which commit `5135d8b`
builds, and from the own checks run on the same layout; the release 1.1 figures
beside them come from its own record. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +31.4 ps (`func`), +7.72 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.5 ps at FF in both modes | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 17.9 ps of port skew (47 allowed), 27.9 ps of skew | sign-off `clocks` |
| Memory clock pins, behind their gates | about 30 ps of the flops' mean, 40 ps judged | -3 to +14 ps at SS, +1 to +11 ps at FF, 16 pins | `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Power on the workload, TT | <= 65 mW | 58.11 mW (58.09 in release 1.1, 93.38 in release 1.0) | sign-off `power`, `goals` |
| Memory power | <= 35 mW | 29.91 mW: Liberty on the workload, 13.91, plus 2 mW specified for each of the eight (63.20 in release 1.0) | sign-off `power`, `goals` |
| Static IR drop, the block's share | <= 2.0% per rail of the 3% limit | 1.29% VDD, 1.18% VSS (the same as release 1.1) | sign-off `ir`, `goals` |
| Synthesized cells | <= 56,000 | 54,242 for the patched RTL (54,318 in release 1.1, 61,739 in release 1.0) | sign-off `size`, `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: setup +74.5 ps (write, SS), hold +10.4 ps (FF), 0 exceptions | `make check-regfile-final` |
| SLVT share | <= 32% of cells | 16.7% of the ECO's final cells (19.9% of release 1.1's placed cells) | `make check-slvt`, `make eco1-checks` |
| Outline | rectangle 3:2, frozen | 176.58 x 117.72 um (20,787 um2), 49.3% at the start, 56.0% routed | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | streams west and east, clock, reset and scan south | as specified | `make check-floorplan` |
| Scan | 8 chains within 10% | 8 chains of 872 to 880 flops (0.9%), shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12 on the patched RTL, `burst_start` among them; 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535 | 3 of 3 pass on the patched copy; under `tone_count` 0, tone 65,537 has no `first_of_burst` | `make soak-eco1` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20 caught; 98.9% of lines, 97.0% of branches | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | the ECO's netlist equal to the resynthesized patched RTL, and to the patched RTL | sign-off `equiv`, `rtl`; `make equiv equiv-placed`, `make eco1-checks` |
| Hand-off views | Liberty within the block's port timing | the ECO's views within 1.7 ps at SS and FF in func and shift mode (3 ps allowed) | `make check-views` on `build/eco1` |
| ECO size and freeze | at most 60 cells added, none moved; release 1.1's ports, placement, pins, outline and clock tree kept | 35 added (10 registers, 15 logic, 10 inverters), 1 removed, 0 moved or resized; 104 nets routed again | sign-off `frozen`, `goals`; `make check-eco1-list` |
| Control outputs after reset, four-state gate netlists | none unknown | none unknown on release 1.1's or the ECO's final netlist | `make xcheck-netlist` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | `make check-schedule` |

The SRAM macros have typical-only timing views and no layout. Their power in sign-off
is what their Liberty charges on the workload (mostly 1.345 pJ on each edge of a
clock pin that its gate lets through) plus 2 mW each that the specification adds;
release 1.0's README called that 2 mW an SRAM, which was wrong. Every figure that
rests on them (paths through them, IR drop and power) is an estimate.

## Hand-off

The top-level owner places four instances, one per component carrier, and reads
`doc/integration.rst` for the outline, pins, supply straps, clock insertion, port
budgets, reset, scan and hold margin. The hand-off is release 1.2, the ECO's layout.
No GDS, netlist or SPEF is committed; `make eco1-checks` builds its views from this
repository into `build/eco1/views/` (`make handoff` builds release 1.1's into
`build/flow/views/`).

| View | File | Built by |
|---|---|---|
| Layout | `qrd.gds` | `make handoff` (from `make gds`) |
| Abstract | `qrd.lef` | `make handoff` |
| Final netlist | `qrd.v` | `make handoff` (from `make final`) |
| Timing models, SS and FF | `qrd_SS.lib`, `qrd_FF.lib` | `make handoff`, one session a corner |
| Parasitics, SS and FF | `qrd_SS.spef`, `qrd_FF.spef` | `make handoff` |
| Constraints of both modes | `qrd_func.sdc`, `qrd_shift.sdc` | `make handoff` |
| Scan chain order | `build/eco1/scan_chains.txt` | `make eco1` (release 1.1's: `make stitch`) |

`make check-views` holds the abstract to the final DEF and each timing model to the
block's own port timing, and `make signoff` builds and checks all of them.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`, with rows DR-30 to
DR-34 for release 1.2), the RTL of every unit and its freeze with two reasoned
changes since, the release 1.2 change as patches of the RTL, model and bench in
`eco/`, the bit-exact model and the testbench with twelve sign-off runs and three
long runs (`doc/verification.rst`), the static program with its proof, constraints
for both modes, synthesis, the floorplan in the frozen outline, power grid,
placement, scan stitching, clock tree with the memory clock gates, routing, the
post-route ECO stage for hold, GDS, the functional ECO with its patch search and
layout stages, the hand-off views with their check in both modes, the integration
notes (`doc/integration.rst`, with the new trailer bit), and the whole sign-off of
release 1.1 (`qrd`) and of the ECO (`qrd_eco1`) with every goal, which pass.

Open: nothing is on a pending list. These remain as listed limits. The flat timing of
four instances in a top has not been run, so the 6 ps hold margin rests on figures
seen on other blocks. The netlist is built for two-state simulation; the four-state
reset run on both final netlists shows no unknown control output, but other outputs
are not checked there (`tools/README.rst`). The long runs do not combine the sequence
wrap with backpressure, reset or dropped packets, and sign-off does not run them, so
only `make soak-eco1` catches a flag taken from the wrapping position
(`doc/verification.rst`). The three surviving mutants and the bench's weaker checks
are listed in `doc/verification.rst`. The patch search's hold-buffer branch has run
only on a hand-made pair, because this database drives the patched memory pins with
no hold buffer.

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
| `make handoff check-views` | release 1.1's hand-off views and their check |
| `make xcheck-netlist` | the reset test in four states on a final netlist |
| `make eco1-src eco1-synth` | the patched copy of the RTL, model and bench, and its reference netlist |
| `make eco1-function` | bench, coverage and mutants of the patched copy through sign-off |
| `make eco1` | the functional ECO on release 1.1's routed database, to its GDS in `build/eco1` |
| `make eco1-checks` | the own checks of the ECO's layout, its views among them |
| `make xcheck-eco1 soak-eco1 check-eco1-bug` | four-state and long runs of the patched copy, and a broken copy that must fail |
| `make signoff` | everything from a clean checkout: release 1.1 and the ECO to GDS and views, the own checks on both and the whole sign-off of `qrd` and `qrd_eco1` (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `python3 scripts/flop_inverters.py build/flow/synth/qrd.v` | the inverters behind flip-flops, and why each stays |
| `make picture`, `make eco1-picture` | `runs/placed.png` and `runs/routed.png` of release 1.1, `runs/eco1_routed.png` of the ECO |

The test command is `.ci/run`, which runs `make ci`.
