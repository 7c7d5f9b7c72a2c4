# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles, with three rotation lanes, a 48-word
standard-cell register file and eight SRAM macros, in ASAP7. It comes in two speed
grades from one RTL: `qrd` at 1.064 GHz (940 ps) and `qrd_1g2` at 1.2 GHz (833 ps),
in the same outline with the same pins, so that a top can place either grade in the
same slot.

![Release 1.5: the routed layout of qrd_1g2](runs/routed_qrd_1g2.png)

This is release 1.5 of the block. It is a new base with release 1.4's function in the
RTL: a configuration beat whose `sqrt_alpha` is zero or negative is dropped and
counted (`doc/interface.rst`). Both grades are laid out anew in the frozen outline
with release 1.2's pins, the 45 spare islands and the corner caps, and the grade
settings (period, port budgets, synthesis and placement settings) stand in
`grades/qrd.tcl` and `grades/qrd_1g2.tcl` (`doc/specification.rst`, Speed grades).
The figures below come from the whole sign-off of each grade with `--record` on the
layouts that commit `9d6fad3` records (both SIGNOFF PASS, 28 checks each, nothing
open), and from the own checks run on the same layouts
(`runs/2026-12-20-release-1.5.rst`, `runs/2026-12-20-speed-grade.rst`).
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `9d6fad3` rebuilt both
layouts with final DEFs identical to the recorded ones, passed every own check, and
ended SIGNOFF PASS under the release bars for `qrd` and then `qrd_1g2` (29 checks
each, record 15 of 15), in 32 minutes on 8 threads. Release 1.5 is commit `9d6fad3`;
later commits change documents only. CI (`.ci/run`, 25 steps, the fast grade's placement, equivalence and early
sign-off among them) passed 25 of 25 on `386244f` in 11.3 minutes, and on `63d3532`
before it.

Release 1.4, a metal-only ECO on release 1.3's layout signed off as the level
`qrd_eco2`, builds from its commit `b6bba49`; that level is retired. Releases 1.3,
1.2, 1.1 and 1.0 stay buildable from their commits `34c18a0`, `5135d8b`, `c14e718`
and `d6b0d5a`, whose own READMEs give their figures. Tags made for them in earlier
copies of the repository did not reach this one, so the commits are the reference.

## Targets and results

The figures come from the sign-off runs of the release 1.5 layouts and from the own
checks run on them; release 1.4's figures stand beside them where they moved.
`runs/README.rst` lists every run.

| Target | Specification | `qrd` (940 ps) | `qrd_1g2` (833 ps) | Run |
|---|---|---|---|---|
| Clock `core_clk` | the grade's period, the only clock | 940 ps in `func`, 10 ns in `shift` | 833 ps in `func`, 10 ns in `shift` | `grades/`, `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +25.6 ps (`func`; release 1.4 +22.8), +7.76 ns (`shift`) | +15.5 ps (`func`), +7.75 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.3 ps at FF (release 1.4 +8.8) | +8.5 ps at FF | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 14.2 ps of port skew (47 allowed), 22.0 ps of skew | 26.4 ps of port skew (41.7 allowed), 37.2 ps of skew | sign-off `clocks` |
| Memory clock pins, behind their gates | within 40 ps of the flops' mean | -6 to +9 ps at SS, +1 to +11 ps at FF | -7 to +35 ps at SS, -1 to +24 ps at FF | `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | 96 | sign-off `goals` |
| Power on the workload, TT | <= 65 mW; <= 73 mW | 58.34 mW (release 1.4 58.08) | 64.66 mW | sign-off `power`, `goals` |
| Memory power | <= 35 mW; <= 39 mW | 29.83 mW | 31.48 mW | sign-off `power`, `goals` |
| Static IR drop, the block's share | <= 2.0% per rail of the 3% limit | 1.26% VDD, 1.15% VSS | 1.33% VDD, 1.28% VSS | sign-off `ir`, `goals` |
| Synthesized cells | <= 56,000; <= 60,000 | 54,445 (release 1.4: 53,766) | 56,701 | sign-off `size`, `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: read setup +124.6 ps (SS), write hold +10.0 ps (FF) | routed: read setup +96.6 ps (SS), write hold +9.2 ps (FF) | `make check-regfile-final` |
| SLVT share | <= 32% of cells | 13.9% of 61,075 final cells, 16.8% of 58,696 placed | 16.9% of 63,319 final cells, 21.8% of 60,292 placed | `make check-slvt`, `checks/slvt_share.py` on the final DEF |
| Outline | rectangle 3:2, frozen | 176.58 x 117.72 um (20,787 um2) | the same | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | release 1.2's outline, pins, order and supply pins | the abstract matches release 1.2's in all 157 pins | the same, so the abstracts are equal | `make check-abstract` for each grade |
| Global routing | no overflow, no reserve allowance | 0 at the first route and after repair | 0 and 0 | `make route`, `make congestion-probe` |
| Scan | 8 chains within 10% | 8 chains of 897 or 898 flops; shift simulation passes | the same | `make check-scan-shift` |
| Spare cells | islands within about 20 um of every cell | 45 islands of 13 cells (585) | the same islands | `make check-spares`, `make spare-table` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | as specified | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 15 of 15 bench items; 24 of 24 gate-level | 15 of 15; 24 of 24 | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30 and 18 of 20; 98.9% of lines, 97.0% of branches | the same RTL | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists | the same for its own netlists | sign-off `equiv`, `rtl`; `make equiv equiv-placed` |
| Hand-off views | Liberty within the block's port timing | within 3 ps at SS and FF in both modes | within 3 ps | `make check-views` |
| Control outputs after reset, four-state gate netlist | none unknown | none unknown | none unknown | `make xcheck-netlist` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | the same program | `make check-schedule` |
| Dropped configuration beats | caught when taken into force or not counted | both bug copies caught; 9 of 10 mutants caught, the survivor equivalent and listed | the same RTL | `make check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535, second `mixed` seed | 4 of 4 pass | the same RTL | `make soak` |

The SRAM macros have typical-only timing views and no layout. Their power in sign-off
is what their Liberty charges on the workload (mostly 1.345 pJ on each edge of a
clock pin that its gate lets through) plus 2 mW each that the specification adds;
release 1.0's README called that 2 mW an SRAM, which was wrong. Every figure that
rests on them (paths through them, IR drop and power) is an estimate.

## Hand-off

The top-level owner places four instances, one per component carrier, of either
grade, and reads `doc/integration.rst` for the outline, pins, supply straps, clock
insertion, port budgets of each grade, reset, scan, hold margin and the spare
islands. The two abstracts are equal (both match release 1.2's), so a slot takes
either grade; the timing views, netlist, GDS and SPEF differ. No GDS, netlist or
SPEF is committed; `make handoff` writes `qrd`'s views into `build/qrd/views/` and
`make GRADE=qrd_1g2 handoff` writes `qrd_1g2`'s into `build/qrd_1g2/views/`.

| View | `qrd` | `qrd_1g2` | Built by |
|---|---|---|---|
| Layout | `qrd.gds` | `qrd_1g2.gds` | `make handoff` (from `make gds`) |
| Abstract (cell `qrd`) | `qrd.lef` | `qrd_1g2.lef` | `make handoff` |
| Final netlist (module `qrd`) | `qrd.v` | `qrd_1g2.v` | `make handoff` (from `make final`) |
| Timing models, SS and FF | `qrd_SS.lib`, `qrd_FF.lib` | `qrd_1g2_SS.lib`, `qrd_1g2_FF.lib` | `make handoff`, one session a corner |
| Parasitics, SS and FF | `qrd_SS.spef`, `qrd_FF.spef` | `qrd_1g2_SS.spef`, `qrd_1g2_FF.spef` | `make handoff` |
| Constraints of both modes | `qrd_func.sdc`, `qrd_shift.sdc` | `qrd_1g2_func.sdc`, `qrd_1g2_shift.sdc` | `make handoff` |
| Scan chain order | `build/qrd/scan_chains.txt` | `build/qrd_1g2/scan_chains.txt` | `make stitch` |
| Spare cells | `build/qrd/reports/spares.rpt`, `doc/spares.rst` | `build/qrd_1g2/reports/spares.rpt` | `make spare-report`, `make spare-table` |

`make check-views` holds each grade's abstract to its final DEF and each timing model
to the block's own port timing, `make check-abstract` holds the abstract to release
1.2's, and `make signoff` builds and checks all of them for both grades.

## What is closed and what is open

Closed: release 1.4's function folded into the RTL, model and testbench, with its
dropped-beat cases, bug copies and mutants now run on the sources themselves; the
level `qrd_eco2` and its patches retired, with the functional and metal-only ECO
tools kept under general names and checked on their small cases in CI; the grade
files and the single constraint body for each mode; the trial synthesis and
placement of the fast grade with the timing groups before and after each remedy
(the fast grade's synthesis clock and wire price, the clock gates' own test enable
tree, the program slots decoded a cycle ahead, the write masks from a register per
16 bits, the incremental reroute after repair and the slew margin); the register
file's reads left to sizing and Vt with the selects beside the storage; the strict
congestion probe with its own check; DR-42 to DR-46; both grades laid out to GDS with
their views and own checks; and the whole sign-off of `qrd` and of `qrd_1g2`, both
SIGNOFF PASS with every goal. Release 1.3's base work stays closed as before: the
specification, interface and review table (`doc/`), the bit-exact model and the
testbench with twelve sign-off runs and four long runs (`doc/verification.rst`), the
static program with its proof, synthesis, the floorplan in the frozen outline with
release 1.2's pins, power grid, placement with the corner caps, the spare islands and
their list, scan stitching, clock tree with the memory clock gates, the post-route
ECO stage for hold, GDS and the integration notes.

Open: nothing is on a pending list. These remain as listed limits. The flat timing of
four instances in a top has not been run for either grade, so the 6 ps hold margin
rests on figures seen on other blocks. The long runs (`make soak`) do not combine the
sequence wrap with backpressure, reset or dropped packets, and sign-off does not run
them (`doc/verification.rst`). The netlist is built for two-state simulation; the
four-state reset run on the final netlist shows no unknown control output, but other
outputs are not checked there (`tools/README.rst`). On `qrd_1g2`'s final netlist the
bench of that run reports unknown output data from cycle 523 on (305 errors), which
the check does not judge; on `qrd`'s it passes, and sign-off's two-state gate-level
runs pass on both. The three surviving sign-off
mutants, the equivalent mutant of the reject condition and the bench's weaker checks
are listed in `doc/verification.rst`; the mutant of the count's merge at a trailer's
take is caught only by the run of 800 dropped beats. Sign-off's `rtl` check rests 442
of 22,584 compare points of `qrd` and 416 of 22,583 of `qrd_1g2` (the lane rotators'
outputs) on 20,000 random cycles rather than a proof; `make equiv` and
`make equiv-placed` prove each grade's synthesized and placed netlists equal to the
RTL. The patch search's hold-buffer branch has run only on a hand-made
pair, the metal-only re-drive search only on release 1.4's change, and the held-wiring
check needs a routed ECO, so it is not in CI. The memories' power and drop are
estimates. `qrd_1g2`'s clock skew (37.2 ps) and port skew (26.4 ps of 41.7) are larger
than `qrd`'s.

## Using the repository

The project needs `signoff` (the sign-off command) and the tools that `tools/`
names; `tools/README.rst` gives their versions and which tool runs each step.
`make` rebuilds every result from the committed files into `build/`. Every layout
target builds `qrd` unless `GRADE=qrd_1g2` is given, in `build/GRADE`.

| Command | Result |
|---|---|
| `make program` | the sequencer's program from `scripts/schedule.py` |
| `make check-program check-schedule` | the committed program matches its generator and passes its proof |
| `make bench` | the testbench on the RTL, as sign-off runs it |
| `make function` | bench, coverage and mutants through sign-off |
| `make xcheck` | four-state runs of the bench |
| `make soak` | the long runs: a full burst, the sequence wrap, the dropped count's saturation and the second `mixed` seed |
| `make synth`, `make place`, `make gds` | synthesis, placement, and the routed layout with its GDS |
| `make GRADE=qrd_1g2 ...`, `make place-qrd_1g2` | the same targets for the 1.2 GHz grade |
| `make timing-groups` | the placed setup endpoints grouped by cause, before and after placement's repair |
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
| `make congestion-probe check-congestion-probe` | the final global route again with a 35% reserve and the edges over `u_col_mem2`'s corner; the probe's own check on two logs |
| `make check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants` | copies that take a dropped beat into force or forget to count it, and mutants of the reject condition |
| `make check-eco-patch check-eco-list` | the functional-ECO tools on their small cases in `tests/cases` |
| `make check-metal-eco-kinds check-metal-eco-spares check-mask-diff` | the metal-only ECO tools on their small cases |
| `make eco-patch eco-layout eco-checks`, `make metal-eco-patch metal-eco-layout metal-eco-checks` | the ECO tools, with their patch source given as settings |
| `make signoff` | everything from a clean checkout: the design's checks, then `qrd` and `qrd_1g2` each to GDS with views, own checks and whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make grade-picture` | `runs/routed_qrd.png` (or `runs/routed_qrd_1g2.png` with `GRADE=qrd_1g2`) |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `python3 scripts/flop_inverters.py build/qrd/synth/qrd.v` | the inverters behind flip-flops, and why each stays |

The test command is `.ci/run`, which runs `make ci`.
