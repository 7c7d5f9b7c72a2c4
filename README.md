# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Routed design](runs/routed.png)

The block is not signed off. It is routed to a GDS, and `make signoff` from a clean
checkout of commit `68f699c` ended SIGNOFF OPEN: every check passed but static IR
drop (4.5% and 5.4% against 3%). M7 straps over the SRAMs (commit `77c0938`) brought
the drop to 2.65% and 2.29% in sign-off's power and IR checks; the whole sign-off
has not yet been repeated on that grid. The RTL is frozen.

## Targets and results

The layout figures come from the sign-off runs recorded in
`runs/2026-12-20-first-signoff.rst`: the first on the scripts of commit `f107096`,
repeated with the same figures by `make signoff` on a clean clone of commit
`68f699c`. The RTL is that of commit `798f401`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +28.0 ps (`func`), +7.75 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF | >= 0 | +6.7 ps (FF) | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 15.3 ps of port skew, 23.5 ps of skew | sign-off `clocks` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | worst +69.5 ps (read, SS), 0 exceptions | `make check-regfile` |
| SLVT share | <= 32% of cells | 8.4% (routed), 13.7% (placed) | `make check-slvt` |
| Outline | rectangle 3:2, 52% at the start | 176.58 x 117.72 um (20,787 um2), 58% routed | sign-off `placement` |
| Scan | 8 chains within 10% | 8 chains of 865 or 866 flops, shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 2 mW an SRAM | 2.65% VDD, 2.29% VSS on the grid of `77c0938` (4.48% and 5.40% before) | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12 on the RTL, 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 47 of 50 caught; passes | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | pass | sign-off `equiv`, `rtl` |
| Power on the workload | | 91.7 mW (SRAMs at 2 mW each, an estimate) | sign-off `power` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | `make check-schedule` |
| Synthesized cells | about 50,000 planned | 61,653 (planned size corrected) | `runs/trial_synthesis.rst` |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the RTL of every
unit and its freeze, the bit-exact model and the testbench with twelve runs
(`doc/verification.rst`), the static program with its proof, constraints for both
modes, synthesis, floorplan, power grid, placement, scan stitching, clock tree,
routing, GDS and hand-off views, a full sign-off run with every check passing but
`ir`, and an IR fix that passes sign-off's power and IR checks.

Open: a whole sign-off run on the grid of commit `77c0938`, which must also record
its figures again (`runs/signoff.csv`), since the grid moved the slack. No ECO stage
has been written, because no violation has needed one yet.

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
| `make synth`, `make place`, `make gds` | synthesis, placement, and the routed layout with its GDS |
| `make check-floorplan check-slvt check-regfile` | own checks of the placed design |
| `make check-scan-shift check-clock` | scan shift simulation and clock report of the final layout |
| `make equiv equiv-placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the own checks |
| `make handoff` | hand-off views in `build/flow/views`: GDS, LEF, netlist, SDC, and Liberty and SPEF at SS and FF |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `make picture` | `runs/placed.png` and `runs/routed.png` |

The test command is `.ci/run`, which runs `make ci`.
