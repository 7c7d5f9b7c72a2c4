# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Release 1.4: the used spares framed and the rerouted nets drawn](runs/metal_eco_routed_zoom.png)

This is release 1.4 of the block: release 1.3's layout with a change in the metal and
via layers alone, which drops and counts a configuration beat whose `sqrt_alpha` is
zero or negative (`doc/interface.rst`, Malformed packets; `doc/specification.rst`,
Metal-only ECO). The change uses 25 spare gates and three spare flip-flops, adds,
removes, moves and resizes no cell, reroutes 62 nets on M2 to M5, and changes the
masks of M2 to M5 and V1 to V4 only. `rtl/`, `model/` and `tb/` stay release 1.3's;
release 1.4 is their copy patched by `eco/*.patch`, signed off as the level
`qrd_eco2` (`signoff/qrd_eco2.toml`). Release 1.4 is commit `b6bba49`. The whole
sign-off of `qrd_eco2` with `--record`, on the same layout (commit `8b61229`, recorded
in `8e44e8b`), ended SIGNOFF PASS with 29 checks passing and nothing open, and
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `b6bba49` rebuilt release
1.3 and the ECO with identical final DEFs, passed every own check, and ended SIGNOFF
PASS under the release bars for `qrd` (29 checks, record 15 of 15) and then `qrd_eco2`
(30 checks, record 15 of 15), in 36 minutes on 8 threads
(`runs/2026-12-20-release-1.4.rst`). CI passed 21 of 21 steps on `8e44e8b` in 10
minutes. Commit `6f11820` adds the long runs on the patched copy to `make eco2-checks`
(`make eco2-soak`, run on its own: all four pass); later commits change documents
only.

Release 1.3 (`qrd`) is a new base with release 1.2's function, trailer bit 10
(`first_of_burst`) included, laid out anew in the frozen outline with release 1.2's
pins and 45 islands of spare cells; it is commit `34c18a0`, and its figures are in
`runs/2026-12-20-release-1.3.rst`. Releases 1.2, 1.1 and 1.0 stay buildable from their
commits `5135d8b`, `c14e718` and `d6b0d5a`, whose own READMEs give their figures;
release 1.2 was a functional ECO on release 1.1's layout. Tags made for them in
earlier copies of the repository did not reach this one, so the commits are the
reference.

## Targets and results

The figures come from the sign-off run of the release 1.4 layout (`qrd_eco2`) and from
the own checks run on the same layout; release 1.3's figures beside them come from its
own record. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +22.8 ps (`func`, as in release 1.3), +7.73 ns (`shift`); the worst path through the patch +26.2 ps | sign-off `slack`; ECO timing stage |
| Hold, SS, TT and FF, both modes | >= 0, and +6 ps at FF for the top | +8.8 ps at FF in both modes | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 12.5 ps of port skew (47 allowed), 23.9 ps of skew | sign-off `clocks` |
| Memory clock pins, behind their gates | about 30 ps of the flops' mean, 40 ps judged | -7 to +7 ps at SS, -2 to +9 ps at FF, 16 pins | `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Power on the workload, TT | <= 65 mW | 58.08 mW (58.07 in release 1.3), the spare cells about 0.19 mW of it | sign-off `power`, `goals`; `make spare-report` |
| Memory power | <= 35 mW | 29.86 mW: Liberty on the workload, 13.86, plus 2 mW specified for each of the eight | sign-off `power`, `goals` |
| Static IR drop, the block's share | <= 2.0% per rail of the 3% limit | 1.28% VDD, 1.23% VSS | sign-off `ir`, `goals` |
| Synthesized cells | <= 56,000 | 53,766 for the patched RTL (54,242 for release 1.3) | sign-off `size`, `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | routed: setup +77.1 ps (write, SS), hold +9.2 ps (FF), 0 exceptions | `make check-regfile-final` |
| SLVT share | <= 32% of cells | 16.6% of the final cells, 15.0% of the placed cells | `make check-slvt` |
| Metal-only change | no cell added, removed, resized or moved; base layers, ports, pins, pin order, outline and clock tree kept; V5 to M9 held | 0, 0, 0 and 0 cells; 62 nets rerouted; masks M2 to M5 and V1 to V4 changed, all others unchanged | sign-off `frozen`, `goals`; `make mask-diff check-metal-eco-held` |
| Patch | the change on spare kinds only, counted against the islands by the input buffer | 8 NOR2, 5 NAND2, 5 inverters, 4 AOI22, 3 OAI22 and 3 flip-flops on islands 18, 19, 27, 28 and 29; 8,344 compare points proven equal to the patched RTL | `make metal-eco-patch check-metal-eco-kinds`; sign-off `equiv`, `rtl` |
| Outline | rectangle 3:2, frozen | 176.58 x 117.72 um (20,787 um2), 49.3% at the start, 55.7% routed | sign-off `placement`, `goals`; `make check-floorplan` |
| Pins | release 1.2's outline, pins, order and supply pins | the abstract matches release 1.2's in all 157 pins and their shapes | `make check-abstract`, `make check-floorplan` |
| Spare cells | islands within about 20 um of every cell, outside macros, halos, strips and `u_col_mem2`'s north-east corner | 45 islands of 13 cells (585, 74.8 um2, 0.71% of the cell area), every cell within 15.6 um; 28 used by release 1.4, the other 557 as listed | `make check-spares check-metal-eco-spares spare-report check-spare-table` |
| Global routing | no overflow, no reserve allowance | 0 edges over the reserve; 2 with the reserve raised to 35%, none over `u_col_mem2`'s corner (216 and 36 in release 1.1) | `make route`, `make congestion-probe` |
| Scan | 8 chains within 10% | 8 chains of 884 or 885 flops, the 90 spare flops among them; shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12 on the patched copy, the dropped-beat cases in `config` and `malformed`; 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Dropped configuration beats | caught when taken into force or not counted | both bug copies caught; 9 of 10 mutants of the new condition caught, the survivor equivalent and listed | `make check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants` |
| Long runs | burst of 546, sequence wrap, dropped count at 65535, second `mixed` seed | 4 of 4 pass on release 1.3's RTL and on the patched copy; under `tone_count` 0, tone 65,537 has no `first_of_burst` | `make soak eco2-soak` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20 caught on the patched copy; 98.9% of lines, 97.0% of branches | sign-off `mutants`, `coverage` |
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
1.4; its abstract is release 1.3's and replaces release 1.2's in place. No GDS,
netlist or SPEF is committed; `make eco2-checks` builds release 1.4's views from this
repository into `build/eco2/views/` (and `make handoff` release 1.3's into
`build/flow/views/`).

| View | File | Built by |
|---|---|---|
| Layout | `qrd.gds` | `make handoff` (from `make gds`) |
| Abstract | `qrd.lef` | `make handoff` |
| Final netlist | `qrd.v` | `make handoff` (from `make final`) |
| Timing models, SS and FF | `qrd_SS.lib`, `qrd_FF.lib` | `make handoff`, one session a corner |
| Parasitics, SS and FF | `qrd_SS.spef`, `qrd_FF.spef` | `make handoff` |
| Constraints of both modes | `qrd_func.sdc`, `qrd_shift.sdc` | `make handoff` |
| Scan chain order | `build/flow/scan_chains.txt` (the same in release 1.4) | `make stitch` |
| Used spares and their nets | `build/eco2/spares.txt`, `build/eco2/reports/patch.txt` | `make metal-eco-rewire`, `make metal-eco-patch` |
| Spare cells | `build/flow/reports/spares.rpt`, `doc/spares.rst` | `make spare-report`, `make spare-table` |

`make check-views` holds the abstract to the final DEF and each timing model to the
block's own port timing, `make check-abstract` holds the abstract to release 1.2's,
and `make signoff` builds and checks all of them.

## What is closed and what is open

Closed: release 1.4's change as patches of the RTL, model and testbench with the
dropped-beat cases, bug copies and mutants; the metal-only ECO (the patch found by
function and proven, mapped onto spare cells, the rewiring, routing and timing-check
stages with their own checks, and the mask comparison); DR-40 and DR-41; and the whole
sign-off of `qrd_eco2`, which passes with every goal and no exception in its frozen
table. Release 1.3 stays closed as before: the specification, interface and review
table (`doc/`), the RTL and its freeze, the bit-exact model and the testbench with
twelve sign-off runs and four long runs (`doc/verification.rst`), the static program
with its proof, constraints for both modes, synthesis, the floorplan in the frozen
outline with release 1.2's pins, power grid, placement with the corner caps, the
spare islands and their list, scan stitching, clock tree with the memory clock gates,
routing with no overflow, the post-route ECO stage for hold, GDS, the ECO tools with
their own checks, the hand-off views with their checks, the integration notes and the
whole sign-off of `qrd`.

Open: nothing is on a pending list. These remain as listed limits. The flat timing of
four instances in a top has not been run, so the 6 ps hold margin rests on figures
seen on other blocks. The long runs (`make soak`, and `make eco2-soak` on the patched
copy) do not combine the sequence wrap with backpressure, reset or dropped packets,
and sign-off does not run them (`doc/verification.rst`). The netlist
is built for two-state simulation; the four-state reset run on the final netlist
shows no unknown control output, but other outputs are not checked there
(`tools/README.rst`). The three surviving sign-off mutants, the equivalent mutant of
the new condition and the bench's weaker checks are listed in `doc/verification.rst`;
the mutant of the count's merge at a trailer's take is caught only by the run of 800
dropped beats. The patch search's hold-buffer branch has run only on a hand-made pair,
and the metal-only patch search's re-drive search has run only on this change. The
memories' power and drop are estimates.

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
| `make eco-src eco-synth` | release 1.4's patched copy in `build/eco2/src` and its reference netlist (the settings in the `Makefile`) |
| `make eco2-function eco2-xcheck eco2-soak` | bench, coverage and mutants through sign-off, the four-state runs and the long runs, on the patched copy |
| `make check-reject-kept-bug check-reject-uncounted-bug check-reject-mutants` | copies that take a dropped beat into force or forget to count it, and mutants of the new condition |
| `make metal-eco-patch` | the metal-only patch found by function, mapped onto spares and proven (`scripts/metal_eco_patch.py`) |
| `make metal-eco-rewire metal-eco-route metal-eco-timing metal-eco-layout` | the ECO's stages on release 1.3's final database, to the final layout and GDS in `build/eco2` |
| `make check-metal-eco-kinds check-metal-eco-spares check-metal-eco-held check-mask-diff` | the ECO tools' own checks on their small cases |
| `make mask-diff metal-eco-picture` | the masks that change against release 1.3, and `runs/metal_eco_routed*.png` |
| `make eco2-checks` | all of the above with the release's own checks on the ECO's layout and views |
| `make eco-patch eco-layout eco-checks` | a functional ECO that adds cells, with the settings of `flow/functional_eco.mk` |
| `make signoff` | everything from a clean checkout: release 1.3's layout, the ECO, the own checks and the whole sign-off of `qrd` and then `qrd_eco2` (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `python3 scripts/flop_inverters.py build/flow/synth/qrd.v` | the inverters behind flip-flops, and why each stays |
| `make picture` | `runs/placed.png`, `runs/routed.png` and `runs/spares_routed.png` of this release |

The test command is `.ci/run`, which runs `make ci`.
