# Goosander-QRD

Goosander-QRD (`qrd`) is the square-root MMSE QR preprocessor of a handset modem's
4x4 MIMO detector. For every 4x4 complex channel estimate it returns the normalized
inverse square-root factor, upper triangular in detection order, the unitary factor
that the successive-cancellation detector applies, and the layer detection order. It
takes one estimate every 96 cycles at 1.064 GHz (940 ps) in ASAP7, with three
rotation lanes, a 48-word standard-cell register file and eight SRAM macros.

![Routed design](runs/routed.png)

The block is signed off: the whole sign-off of the layout built from commit
`7c54b8a` (RTL of commit `6773012`, bench of commit `3ed9c50`) ended SIGNOFF PASS,
with every check passing (`runs/2026-12-20-review-fixes.rst`). `make signoff` on a
clean clone of commit `24e8a17` repeated it with the same figures. A malformed tone
keeps its place as a packet marked invalid, and bursts repeat every `tone_count`
tones (`doc/interface.rst`).

## Targets and results

The figures come from the sign-off run recorded in
`runs/2026-12-20-review-fixes.rst`, on the layout that the scripts of commit
`7c54b8a` built from the RTL of commit `6773012`, and from the own checks run on the
same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `core_clk` | 940 ps, the only clock | 940 ps in `func`, 10 ns in `shift` | `constraints/` |
| Setup, SS, both modes, extracted | >= 0 | +24.4 ps (`func`), +7.73 ns (`shift`) | sign-off `slack` |
| Hold, SS, TT and FF | >= 0 | +3.1 ps (FF) | sign-off `slack` |
| Port registers against the mean clock arrival | within the sign-off bound | 13.1 ps of port skew (47 allowed), 23.0 ps of skew | sign-off `clocks`, `make check-clock` |
| Cycles per decomposition, sustained | <= 96 | 96 (`workload`, 546 estimates) | sign-off `goals` |
| Register file, read and write groups, SS and FF | no violation, no exception | worst +47.4 ps (write, SS), 0 exceptions | `make check-regfile` |
| SLVT share | <= 32% of cells | 9.8% (placed) | `make check-slvt` |
| Outline | rectangle 3:2, 52% at the start | 176.58 x 117.72 um (20,787 um2), 59% routed | sign-off `placement` |
| Scan | 8 chains within 10% | 8 chains of 872 or 873 flops, shift simulation passes | `make check-scan-shift` |
| Layers | signals M1 to M7, M8 and M9 power | as specified | sign-off `routing` |
| Static IR drop | 3% per rail, 2 mW an SRAM | 2.69% VDD, 2.30% VSS | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Testbench, gate-level runs | every run passes | 12 of 12 on the RTL, 24 of 24 gate-level | sign-off `bench`, `gatesim` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20 caught; 98.9% of lines, 96.9% of branches | sign-off `mutants`, `coverage` |
| Equivalence | netlists equal to the RTL | pass | sign-off `equiv`, `rtl` |
| Power on the workload | | 93.4 mW at TT (SRAMs at 2 mW each, an estimate) | sign-off `power` |
| Static program | no collision modulo 96, factor frame <= 192 cycles, loop <= 40 | frame held 187 cycles, loop 18 | `make check-schedule` |
| Synthesized cells | about 50,000 planned | 61,739 (planned size corrected) | sign-off `size`, `runs/trial_synthesis.rst` |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the RTL of every
unit and its freeze with one reasoned change since, the bit-exact model and the
testbench with twelve runs (`doc/verification.rst`), the static program with its
proof, constraints for both modes, synthesis, floorplan, power grid, placement, scan
stitching, clock tree, routing, GDS and hand-off views, and the whole sign-off,
which passes.

Open: the hold slack at FF is small (+3.1 ps beyond the 10 ps hold uncertainty). No ECO stage has been written,
because no violation has needed one. The sequence-number wrap, the dropped count's
saturation and long bursts are not simulated (`doc/verification.rst`).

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
