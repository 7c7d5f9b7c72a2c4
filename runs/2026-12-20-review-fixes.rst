Tones, repeating bursts and the first passing sign-off
======================================================

The RTL of commit ``6773012`` keeps a malformed tone's place: it is decomposed as
H = 0 with the trailer's ``invalid`` bit, and the end-of-burst flag repeats every
``tone_count`` tones (DR-20 to DR-25 in ``doc/design_review.rst``). Synthesis gave
61,747 cells (61,653 before), 6,977 of them flip-flops (6,922 before): a slot flag
for each of the 32 input slots, a flag in each of the 8 contexts and the 16-bit
burst counter, less the burst's last sequence number.

Placement
---------

The same scripts then placed the design in another arrangement. The lanes swapped
sides, the register file spread into a ring around its selects, and global placement
ended at 440 mm of half-perimeter wire against 395 mm before. Global routing left
157 tracks of overflow, nearly all horizontal on M2 and M4, in the middle of the die
around the register file's selects and at the pin sides of the south column
memories, with 7% of the die above capacity. The flow stopped before detailed
routing.

Those are the densest regions of the die, so the placement's target density came
down from 0.62 to 0.56 (the cells take 52% of the free area). With it, global
routing left one track over the 25% pin-access reserve, on an M4 edge that still had
free tracks, and 2.5% of the die above capacity. The global routing script now lets
up to five such tracks go on to detailed routing, which must end without a
violation. It ended with none.

==========================  =================  ==================
Global route                Density 0.62       Density 0.56
==========================  =================  ==================
Placed HPWL                 440 mm             417 mm
Routed wire                 680 mm             628 mm
Overflow (tracks)           157                1, reserve only
Die above capacity          7.0%               2.5%
SS setup, FF hold           +9.3, +5.6 ps      +10.6, +5.1 ps
Detailed routing            not started        0 violations
==========================  =================  ==================

Sign-off
--------

``signoff run signoff/qrd.toml -j 8 --record`` on that layout (scripts of commit
``7c54b8a``, bench of ``3ed9c50``) took 27 minutes and ended **SIGNOFF PASS**: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. It wrote ``runs/signoff.csv`` again.

=============  =========================================================================
Check          Result
=============  =========================================================================
function       bench 12 of 12, gatesim 24 of 24, mutants 29 of 30 (all) and 18 of 20
               (control), line coverage 98.9%, branch coverage 96.9%
logic          size, equiv, rtl, structure and crossings pass; 421 of 22,159 rtl compare
               points rest on random cycles (rotator outputs)
timing         setup +24.4 ps (func, SS), hold +3.1 ps (FF), shift setup +7.73 ns; port
               skew 13.1 ps at SS against 47
layout         placement, macros, grid, routing pass; 93.4 mW on the workload at TT
IR drop        2.69% VDD at ``u_in_mem1``, 2.30% VSS at ``u_out_mem0`` (at most 3%)
decks          DRC (44 of 216 windows) and LVS pass
goals          ``bench_cycles_per_decomposition`` = 96
=============  =========================================================================

Some lines of the report::

   PASS  slack        36 of 36 items passed, 510 s
   PASS  ir           2 of 2 items passed, 1583 s
   SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold margin at FF is small (3.1 ps, on a lane's direction register into a scan
input). The flow's own report gave +3.2 ps, so the flow and sign-off agree.

An earlier whole run on the layout of commit ``77c0938`` was invalid: the RTL and
the bench were changed while it ran, so its bench, mutant, power and IR checks could
not build, and ``rtl`` compared the new RTL with the old netlist. Its record was
discarded.

Repeat from a clean checkout
----------------------------

``make signoff`` on a clean clone of commit ``24e8a17``, with the default 8 threads,
rebuilt everything from synthesis to GDS with the same figures at every stage, ran
the own checks (schedule, four-state runs, floorplan and chains, SLVT, register file
at SS and FF, scan shift with the broken-chain case caught, clock report) and the
whole sign-off, in 30 minutes. The verdict was SIGNOFF PASS with 28 checks passing,
and ``record`` found all 15 figures equal to ``runs/signoff.csv``. The lock
comparison had nothing to compare in that clone. ``.ci/run`` on another clean clone
of the same commit passed its 11 steps.
