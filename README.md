# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles, with three rotation lanes, a 48-word
standard-cell register file and eight SRAM macros, in ASAP7. It comes in three levels
from one RTL: the speed grades `qrd` at 1.064 GHz (940 ps) and `qrd_1g2` at 1.2 GHz
(833 ps), which share one outline and one set of pins, and `qrd_compact`, which is
`qrd` in a smaller outline of its own.

![Release 1.8: the routed layout of qrd_1g2](runs/routed_qrd_1g2.png)

This is release 1.8 of the block. It adds the trial top `qrd_quad` (`quad/`): four
instances of one level in a column, placed, clocked and routed from that level's
hand-off views alone, timed flat with the four final netlists and each instance's SPEF
under its path beside the top's SPEF, and timed again with the Liberty views in the
same top, for every level (`make GRADE=LEVEL quad-layout flat-top flat-top-bad`,
`runs/2026-12-21-flat-top.rst`). `make signoff` runs the trial top and its bad copies
after each level's sign-off. The first flat run found that `qrd_1g2`'s chain inputs
keep too little hold for a top (`scan_in[7]` at -1.86 ps at FF), so release 1.8 is a
new base of `qrd_1g2`: its post-route ECO gives the paths from the chains' inputs 12 ps
of hold beyond its margin (final DEF `7390088d`, 71 ECO cells where 1.7 had 67), signed
off again with `--record`. `qrd` and `qrd_compact` are release 1.7's layouts (final DEFs
`436f8b04` and `87207c4e`), rebuilt byte for byte by this release's flow; the RTL and
the synthesized netlists of all three levels are unchanged.

What the trial top measured, on every level: every net annotated; the four instances'
mean flop arrivals within 1.1 to 5.8 ps of each other at SS and FF (bound 10 ps); the
paths inside the instances within 0.04 ps of the level alone on the same SPEF (bound
0.5 ps), with each gate's inputs timed one by one as sign-off times them; every port
path with the views within 1.14 ps of its flat slack on all four carriers, at SS and FF,
in both modes (bound 3 ps); the joined chains at least 191.9 ps of hold at FF; every path
inside and through a port met at SS and FF, the least port hold at FF being +5.9, +11.5
and +0.7 ps (`qrd`, `qrd_1g2`, `qrd_compact`, each on `scan_in`); and the shared
`scan_en`, buffered up the column, reaching the far instance 367 to 378 ps after the top
port at SS, the top's share of the 470 or 417 ps budget. The five bad copies are each
caught by their own bound.

Since release 1.8, the register-file and SLVT checks judge all that the requirements
name for them. The register-file check times the paths to the enables of the 48 word
clock gates, the control half of every write, beside the storage flip-flops' data pins,
and fails any exception that reaches the register file, by the groups' slacks or by the
paths through its own points; the SLVT check reads each level's final DEF in `make
signoff` as well as the placed one. Each is seen to fail on its bad copies on every
level (`runs/2026-12-22-checks.rst`). The design and the layouts are release 1.8's.

The block's figures below come from each level's whole sign-off with `--record`: release
1.8's for `qrd_1g2` (commit `044ca62`) and release 1.7's for `qrd` and `qrd_compact`,
whose layouts are unchanged (`runs/2026-12-21-clock-gates.rst`); the register-file and
SLVT figures come from the release run below. The release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `37e6f93` with the locked limits beside
it, rebuilt all three levels with final DEFs `436f8b04`, `7390088d` and `87207c4e`,
passed every own check, the changed register-file and SLVT checks and the trial top's
flat checks and bad copies included, and ended SIGNOFF PASS under the release bars for
`qrd`, `qrd_1g2` and `qrd_compact`, 29 checks each with lock 3 of 3 and record 15 of
15, in 61 minutes on 8 threads. CI (`.ci/run`, 30 steps in four groups) passed 30 of
30 on `37e6f93` in 6.5 minutes beside the release run. Release 1.8 is commit `044ca62`,
whose own release run passed the same way in 108 minutes; the later commits change the
two checks and the documents, and the RTL, constraints, layout scripts and layouts are
release 1.8's.

Release 1.7 is commit `3cf3bab`, and builds from it. Its release run: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `1f5a7e5` (code equal to `5219726`),
with the locked limits beside it, rebuilt all three levels with final DEFs identical
to the recorded ones, passed every own check and ended SIGNOFF PASS under the release
bars for `qrd`, `qrd_1g2` and `qrd_compact`, 29 checks each with lock 3 of 3 and record
15 of 15, in 87 minutes on 8 threads.

Release 1.6 builds from commit `06e28ef`, release 1.5 from `9d6fad3`, release 1.4
(the retired metal-only ECO level `qrd_eco2`) from `b6bba49`, and releases 1.3, 1.2,
1.1 and 1.0 from `34c18a0`, `5135d8b`, `c14e718` and `d6b0d5a`, whose own READMEs give
their figures. Tags made for them in earlier copies of the repository did not reach
this one, so the commits are the reference.

## Targets and results

The figures come from each level's whole sign-off with `--record` and from the own
checks run on the same layout: `qrd_1g2` on its release 1.8 layout (commit `044ca62`,
`runs/2026-12-21-flat-top.rst`; its figures equal release 1.7's where the table shows
them), `qrd` and `qrd_compact` on their release 1.7 layouts, which release 1.8 rebuilds
byte for byte (`runs/2026-12-21-clock-gates.rst`). The register-file and SLVT rows come
from the release run of `37e6f93` on the same layouts (`runs/2026-12-22-checks.rst`).
`runs/README.rst` lists every run.

| Target | Specification | `qrd` (940 ps) | `qrd_1g2` (833 ps) | `qrd_compact` (940 ps) | Run |
|---|---|---|---|---|---|
| Clock `core_clk` | the level's period, the only clock | 940 ps in `func`, 10 ns in `shift` | 833 ps in `func`, 10 ns in `shift` | 940 ps in `func`, 10 ns in `shift` | `grades/`, `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +28.7 ps (`func`), +7.75 ns (`shift`) | +15.3 ps (`func`), +7.74 ns (`shift`) | +27.5 ps (`func`), +7.73 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.6 ps at FF | +8.8 ps at FF | +8.6 ps at FF | sign-off `slack` |
| Four instances timed flat in the trial top | every bound of `make flat-top` | met; least port hold at FF +5.9 ps | met; +11.5 ps | met; +0.7 ps | `make flat-top`, `runs/2026-12-21-flat-top.rst` |
| Port registers against the mean clock arrival | at most 20 ps at SS (sign-off allows 5% of the period) | 13.3 ps (47 allowed) | 15.0 ps (41.7 allowed) | 13.0 ps (47 allowed) | sign-off `clocks` |
| Memory clock pins, behind their gates | within 15 ps of the flops' mean at SS and FF | -6.2 to +6.9 ps at SS, +0.5 to +8.9 ps at FF | +1.0 to +10.5 ps at SS, +3.0 to +8.5 ps at FF | -0.4 to +12.8 ps at SS, +2.1 to +12.3 ps at FF | `make check-clock` |
| Flops against their mean arrival | within 20 ps at SS and FF; spread at most 25 ps at SS | 13.7 ps at most; 20.6 ps | 15.3 ps at most; 23.3 ps | 12.6 ps at most; 21.2 ps | `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | 96 | 96 | sign-off `goals` |
| Power on the workload, TT | <= 65 mW; <= 73 mW for `qrd_1g2` | 58.37 mW | 64.79 mW | 58.15 mW | sign-off `power`, `goals` |
| Memory power | <= 35 mW; <= 39 mW for `qrd_1g2` | 29.83 mW | 31.47 mW | 29.84 mW | sign-off `power`, `goals` |
| Static IR drop, the block's share | <= 2.0% per rail of the 3% limit | 1.26% VDD, 1.15% VSS | 1.34% VDD, 1.28% VSS | 1.27% VDD, 1.11% VSS | sign-off `ir`, `goals` |
| Synthesized cells | <= 56,000; <= 60,000 for `qrd_1g2` | 54,445 | 56,701 | 54,445, `qrd`'s netlist byte for byte | sign-off `size`, `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: read setup +140.0 ps (SS), write hold +10.1 ps (FF); the 48 word gates' enables timed, setup +145.4 ps (SS), hold +148.0 ps (FF) | routed: read setup +91.8 ps, write hold +9.6 ps; enables +95.1 ps and +137.3 ps | routed: read setup +119.2 ps, write hold +11.2 ps; enables +117.5 ps and +156.1 ps | `make check-regfile-final`, with three bad copies |
| SLVT share | <= 32% of cells | 15.0% of 61,143 final cells, 16.8% of 58,696 placed | 19.7% of 63,782 final cells, 21.8% of 60,292 placed | 14.0% of 60,905 final cells, 13.7% of 58,999 placed | `make check-slvt-final check-slvt`, each with a bad copy |
| Outline | rectangle 3:2; frozen for `qrd`; 52% starting utilization | 176.58 x 117.72 um (20,787 um2), 49.5% at the start | the same | 172.53 x 115.02 um (19,844 um2), 52.0% at the start | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | `qrd`'s edges and order; release 1.2's places for the grades | the abstract matches release 1.2's in all 157 pins | the same, so the abstracts are equal | its own table of 157 pins; release 1.2's edges, layers and order | `make check-abstract` for each level |
| Global routing | no overflow, no reserve allowance | 0 at the first route and after repair | 0 and 0 | 0 and 0 | `make route`, `make congestion-probe` |
| Scan | 8 chains within 10% | 8 chains of 897 or 898 flops; shift simulation passes | the same | the same | `make check-scan-shift` |
| Spare cells | islands within about 20 um of every cell | 45 islands of 13 cells (585), every cell within 15.0 um | the same islands, within 14.9 um | 45 islands of 13 cells, every cell within 15.9 um | `make check-spares`, `make spare-table` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | as specified | as specified | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 15 of 15 bench items; 24 of 24 gate-level | 15 of 15; 24 of 24 | 15 of 15; 24 of 24 | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30 and 18 of 20; 98.9% of lines, 97.0% of branches | the same RTL | the same RTL | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists | the same for its own netlists | the same for its own netlists | sign-off `equiv`, `rtl`; `make equiv equiv-placed` |
| Hand-off views | Liberty within 3 ps of the block's port timing | within 1.1 ps at SS and FF in both modes | within 0.7 ps | within 1.1 ps | `make check-views` |
| Control outputs after reset, four-state gate netlist | none unknown | none unknown | none unknown | none unknown, and the bench passes | `make xcheck-netlist` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | the same program | the same program | `make check-schedule` |
| Dropped configuration beats | caught when taken into force or not counted | both bug copies caught; 9 of 10 mutants caught, the survivor equivalent and listed | the same RTL | the same RTL | `make check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535, two `mixed` seeds | 5 of 5 pass, and the bench copy that keeps drops across a reset fails | the same RTL | the same RTL | `make soak` |

The SRAM macros have typical-only timing views and no layout. Their power in sign-off
is what their Liberty charges on the workload (mostly 1.345 pJ on each edge of a
clock pin that its gate lets through) plus 2 mW each that the specification adds;
release 1.0's README called that 2 mW an SRAM, which was wrong. Every figure that
rests on them (paths through them, IR drop and power) is an estimate.

## Hand-off

The top-level owner places four instances, one per component carrier, of one level,
and reads `doc/integration.rst` for the outline, pins, supply straps, clock
insertion, port budgets of each level, reset, scan, hold margin and the spare
islands. The abstracts of `qrd` and `qrd_1g2` are equal (both match release 1.2's),
so their slot takes either grade; `qrd_compact`'s abstract differs in outline, pin
places and M8 straps and needs a slot of its own. No GDS, netlist or SPEF is
committed; `make GRADE=LEVEL handoff` writes a level's views into
`build/LEVEL/views/`, named by level, each holding the cell `qrd`.

| View | `qrd` | `qrd_1g2` | `qrd_compact` | Built by |
|---|---|---|---|---|
| Layout | `qrd.gds` | `qrd_1g2.gds` | `qrd_compact.gds` | `make handoff` (from `make gds`) |
| Abstract (cell `qrd`) | `qrd.lef` | `qrd_1g2.lef` | `qrd_compact.lef` | `make handoff` |
| Final netlist (module `qrd`) | `qrd.v` | `qrd_1g2.v` | `qrd_compact.v` | `make handoff` (from `make final`) |
| Timing models, SS and FF | `qrd_SS.lib`, `qrd_FF.lib` | `qrd_1g2_SS.lib`, `qrd_1g2_FF.lib` | `qrd_compact_SS.lib`, `qrd_compact_FF.lib` | `make handoff`, one session a corner |
| Parasitics, SS and FF | `qrd_SS.spef`, `qrd_FF.spef` | `qrd_1g2_SS.spef`, `qrd_1g2_FF.spef` | `qrd_compact_SS.spef`, `qrd_compact_FF.spef` | `make handoff` |
| Constraints of both modes | `qrd_func.sdc`, `qrd_shift.sdc` | `qrd_1g2_func.sdc`, `qrd_1g2_shift.sdc` | `qrd_compact_func.sdc`, `qrd_compact_shift.sdc` | `make handoff` |
| Scan chain order | `build/qrd/scan_chains.txt` | `build/qrd_1g2/scan_chains.txt` | `build/qrd_compact/scan_chains.txt` | `make stitch` |
| Spare cells | `build/qrd/reports/spares.rpt`, `doc/spares.rst` | `build/qrd_1g2/reports/spares.rpt` | `build/qrd_compact/reports/spares.rpt` | `make spare-report`, `make spare-table` |

`make check-views` holds each level's abstract to its final DEF and each timing model
to the block's own port timing, `make check-abstract` holds the abstract to the
level's own pin table, and `make signoff` builds and checks all of them for the
three levels.

## What is closed and what is open

Closed after release 1.8 (`f3b273e`, `37e6f93` and the documents): the register-file
check holds the enables of the 48 word clock gates in its write group at SS and FF,
counts them (48 of 48 on every level) beside the timed writes, and fails an exception
that changes the groups' slacks or whose own paths start at a storage flip-flop or end
in the write group, each test seen to fail on a bad copy of the constraints on every
level; the SLVT share is judged on every level's final DEF in `make signoff`, seen to
fail on a copy just above 32%; DR-58 and DR-59. The integration guide describes
release 1.8 with the delivered layouts' figures.

Closed in release 1.8: the trial top `qrd_quad` of each level from its hand-off views
(floorplan from the pins and the data flow with channels sized from the pins, tracks
and repeaters, the top's clock tree on the four `core_clk` pins with the block's
insertion from its Liberty view, repeaters on the long nets, routing with no router
violation, extraction at SS and FF, `runs/quad_qrd_1g2.png`); the flat timing sessions,
one corner and one mode each, and the views in the same top; budgets counted from the
instances' late and early mean flop arrival less the top's measured share; every bound
met on all three levels; five bad copies, each caught by its own bound, on all three;
`make signoff` runs the trial top and its bad copies after each level's sign-off;
`qrd_1g2`'s new base with 12 ps more hold on the chains' inputs; the flow's long lines
broken; DR-54 to DR-57. The top has no supply grid and no IR, DRC or LVS check.

Closed in release 1.7: the clock stage hangs each memory's two clock gates on a
branch chosen by its arrival, with the clock propagated and the tree's wires
estimated before the choice, each branch judged with the gates hung and its driver
sized for the new load, and a stop that names the memory when the arrivals cannot be
read or no free branch fits; late one-leaf detours of the tree are removed; the log
gives each memory's branch, distance, driver and arrivals before and after; the
post-route ECO resizes clock buffers on the extracted wires while the flops spread
over 23 ps at SS, which brought `qrd_1g2`'s spread from 26.2 to 23.3 ps; the
clock check bounds every flop at 20 ps off the mean, the spread at 25 ps and the
memory pins at 15 ps, each bound seen to fail on a bad copy whose offset does not
depend on the tree; `make memory-paths` reports the memory paths at both corners;
DR-51 to DR-53; every level rebuilt to GDS with its views, own checks and whole
sign-off, SIGNOFF PASS for all three. `qrd_1g2`'s memory pins moved from -7..+35 ps
to +1..+11 ps at SS and its port-register skew from 26.4 to 15.0 ps; every level
meets all three clock targets. Releases 1.6 and earlier stay closed as before
(`runs/2026-12-21-compact.rst`).

Open: no target of release 1.8 is missed. The following remain as listed
limits. The register-file check times the functional mode only (sign-off times
shift), and judges a `set_disable_timing` by the groups' slacks alone; its third bad
copy names a register and a pin of the synthesized netlists, and would stop the check
as a failure if synthesis renamed them. The 6 ps hold margin keeps its basis from other blocks; the trial top
measured no change of hold inside the instances and 8 to 34 ps less hold at the ports
at FF than sign-off, counted from the mean arrival without common-path credit
(`runs/2026-12-21-flat-top.rst`), and `qrd_compact`'s `scan_in` keeps only +0.7 ps
there. The flat check covers one trial top, a column; the top's SPEF has no coupling
to the instances' wires. The layout tool's default timing of a gate's inputs that
carry one signal as switching together moved paths inside identical instances by up
to 12 ps; the comparison with the level alone is made without it, and the views were
written with it. The testbench's
options cannot combine the sequence wrap with backpressure, a reset or dropped
packets: only the wrap's own run reaches it, with the output always ready, no drops
and one reset (`doc/verification.rst`); sign-off does not run the long runs. The
netlist is built for two-state simulation; the four-state reset run on the final
netlist judges control outputs only, and on `qrd_1g2`'s netlist its bench reports
unknown output data, which comes from two gates that two states resolve
(`tools/README.rst`); two-state runs from every start state pass. The three surviving
sign-off mutants, the equivalent mutant of the reject condition and the bench's
weaker checks are listed in `doc/verification.rst`; the mutant of the count's merge
at a trailer's take is caught only by the run of 800 dropped beats. Sign-off's `rtl`
check rests 445 of 22,584 compare points of `qrd`, 430 of 22,583 of `qrd_1g2` and
442 of 22,584 of `qrd_compact` (the lane rotators' outputs) on 20,000 random cycles rather
than a proof; `make equiv` and
`make equiv-placed` prove each level's synthesized and placed netlists equal to the
RTL. The clock stage judges the branches on placement estimates, which moved single
leaves by -9 to +7 ps against extraction, so only the final check judges the bounds.
The patch search's hold-buffer branch has run only on a hand-made pair, the
metal-only re-drive search only on release 1.4's change, and the held-wiring check
needs a routed ECO, so it is not in CI. The memories' power and drop, and the memory
path slacks, are estimates.

## Using the repository

The project needs `signoff` (the sign-off command) and the tools that `tools/`
names; `tools/README.rst` gives their versions and which tool runs each step.
`make` rebuilds every result from the committed files into `build/`. Every layout
target builds `qrd` unless `GRADE=qrd_1g2` or `GRADE=qrd_compact` (or `LEVEL=`) names
another level, in `build/LEVEL`, with the level's settings from `grades/LEVEL.tcl`.

| Command | Result |
|---|---|
| `make program` | the sequencer's program from `scripts/schedule.py` |
| `make check-program check-schedule` | the committed program matches its generator and passes its proof |
| `make bench` | the testbench on the RTL, as sign-off runs it |
| `make function` | bench, coverage and mutants through sign-off |
| `make xcheck` | four-state runs of the bench |
| `make soak` | the long runs: a full burst, the sequence wrap, the dropped count's saturation and two more `mixed` seeds, and a bench copy that the second must fail |
| `make synth`, `make place`, `make gds` | synthesis, placement, and the routed layout with its GDS |
| `make GRADE=qrd_1g2 ...`, `make place-qrd_1g2` | the same targets for the 1.2 GHz grade |
| `make GRADE=qrd_compact ...`, `make place-qrd_compact` | the same targets for the compact derivative |
| `make level-pins check-level-pins` | `qrd_compact`'s pin script from `qrd`'s, and its comparison with the committed one |
| `make timing-groups` | the placed setup endpoints grouped by cause, before and after placement's repair |
| `make eco` | the post-route ECO stage on the routed database: timing repair and, where the flops spread over 23 ps at SS, clock buffer sizing (part of `make gds`) |
| `make check-floorplan check-slvt check-regfile` | own checks of the placed design, each with its bad copies |
| `make check-slvt-final check-regfile-final check-scan-shift check-clock` | SLVT share, register file, scan shift and clock report of the final layout, with the bad copies of the first two and of the clock report |
| `make memory-paths` | setup and hold of the paths into and out of the memories at both corners |
| `make equiv equiv-placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make handoff check-views` | the hand-off views and their check |
| `make xcheck-netlist` | the reset test in four states on a final netlist |
| `make check-first-of-burst-bug` | a copy with the flag taken from the burst position, which must fail `burst_start` and `soak_wrap` |
| `make check-abstract` | the abstract against the level's pin table, and `qrd_compact`'s pins against release 1.2's edges, layers and order |
| `make check-spares spare-report spare-table` | the spare list against the final database, the spare report, and `doc/spares.rst` from it |
| `make congestion-probe check-congestion-probe` | the final global route again with a 35% reserve and the edges over `u_col_mem2`'s corner and the band between the column memories; the probe's own check on two logs |
| `make check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants` | copies that take a dropped beat into force or forget to count it, and mutants of the reject condition |
| `make check-eco-patch check-eco-list` | the functional-ECO tools on their small cases in `tests/cases` |
| `make check-metal-eco-kinds check-metal-eco-spares check-mask-diff` | the metal-only ECO tools on their small cases |
| `make eco-patch eco-layout eco-checks`, `make metal-eco-patch metal-eco-layout metal-eco-checks` | the ECO tools, with their patch source given as settings |
| `make signoff` | everything from a clean checkout: the design's checks, then `qrd`, `qrd_1g2` and `qrd_compact` each to GDS with views, own checks and whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars), each followed by its trial top, flat check and bad copies |
| `make quad-layout flat-top flat-top-bad` | the trial top of four instances from the level's views, its flat timing against the level alone, the views and sign-off, and its five bad copies (reads the level's sign-off run) |
| `make quad-picture` | `runs/quad_LEVEL.png` of the trial top |
| `make grade-picture` | `runs/routed_LEVEL.png` of the level's routed layout |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `python3 scripts/flop_inverters.py build/qrd/synth/qrd.v` | the inverters behind flip-flops, and why each stays |

The test command is `.ci/run`. It runs the 30 steps of `make ci` in four groups side
by side at four threads each (the design's own checks, and each level's placement,
equivalence and early sign-off), keeps each group's log in `build/ci/`, prints the
logs in turn and fails if any step fails.
