# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Placed design](runs/placed.png)

The block is not signed off. It is placed on its designed floorplan at full size;
clock tree, routing, GDS and the full sign-off run are still to come.

## Targets and results

Figures come from commit `03220f5` (synthesis, placement and checks, `make place`
and the check targets) and from the runs named in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, one clock | 940 ps | `constraints/func.sdc` |
| Setup at SS, placed, scan flops, gates, 5% derate | WNS >= -47 ps (5% of the period) | +14.0 ps after detailed placement, -35.8 ps at global placement | `runs/2026-12-19-first-placement.rst` |
| Hold, placed, ideal clocks | >= 0 | +35.1 ps | same |
| Cycles per decomposition (sustained) | <= 96 | 96.0 (`workload` run, 546 estimates) | `signoff run --only bench` |
| Testbench on the RTL | every run passes | 12 of 12 runs pass, 55 s in sign-off | `make bench` |
| Mutants | 26 of 30 and 14 of 20 caught | 47 of 50 caught; the 3 others cannot change an output (`doc/verification.rst`) | `make function` |
| Line and branch coverage | >= 90% | passes | `signoff run --only coverage` |
| Four-state reset check | no unknown output after reset | passes | `make xcheck` |
| Register file, read and write groups, SS and FF | no violation, no exception | worst +69.5 ps (read, SS), 0 exceptions | `make check-regfile` |
| SLVT share | <= 32% of cells | 13.7% | `make check-slvt` |
| Outline | rectangle 3:2, 52% starting utilization | 176.985 x 117.990 um, 52.0% | `make check-floorplan` |
| Synthesized cells | about 50,000 planned | 62,394 (planned size corrected, `runs/trial_synthesis.rst`) | `make synth` |
| Static program | no collision modulo 96, factor frame <= 192 cycles | no collision, frame held 187 cycles | `make check-schedule` |
| Leader-to-lane loop | <= 40 cycles | 18 cycles | `make check-schedule` |
| Equivalence, synthesized and placed netlists | equal to the RTL | equal | `make equiv`, `make equiv-placed` |
| Static IR drop | 3% per rail with 2 mW an SRAM | not run yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the RTL of every unit, the bit-exact model and the
testbench with its twelve runs (`doc/verification.rst`), mutants and coverage, the
static program with its proof, constraints for both modes, synthesis, floorplan,
power grid, scan flop swap and placement, and the own checks of floorplan, SLVT
share and register-file timing.

Open: scan stitching and the scan shift simulation, clock tree, routing, GDS,
power and IR drop, gate-level simulation, and the full sign-off run. `signoff/pending` lists
each item that a sign-off run shows failing.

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
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with grid and scan flops, placement |
| `make check-floorplan check-slvt check-regfile` | own checks of the placed design |
| `make equiv equiv-placed` | equivalence of both netlists with the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make trial-synthesis` | cell counts at two, three and four lanes |
| `make picture` | `runs/placed.png` |
| `.ci/run` | what CI runs on every landing (`make ci`) |

The test command is `.ci/run`.
