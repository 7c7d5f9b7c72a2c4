Release 1.5: a new base with a 1.2 GHz speed grade
==================================================

Release 1.5 folds release 1.4's dropped configuration beat into the RTL, model and testbench, retires the level
``qrd_eco2``, and lays the block out anew in two speed grades from one RTL: ``qrd`` at 940 ps and ``qrd_1g2`` at
833 ps, in the frozen outline with release 1.2's pins, the 45 spare islands and the corner caps. The work on the fast
grade, from the trial synthesis to closure, is in ``runs/2026-12-20-speed-grade.rst``.

Sign-off
--------

The whole sign-off of each grade ran with ``--record`` on the layouts of commit ``d13a435`` and later, whose figures
commit ``9d6fad3`` records in ``runs/signoff.csv``:

========================  ================================  ================================
Check                     ``qrd``                           ``qrd_1g2``
========================  ================================  ================================
verdict                   SIGNOFF PASS, 28 checks           SIGNOFF PASS, 28 checks
not applicable            frozen, antenna, rebuilt,         the same
                          levels, faults, record
setup, SS, ``func``       +25.6 ps, ``s_axis_tdata[2]`` to  +15.5 ps, a lane's row tag to
                          ``u_in.buffer_alpha_bad_q[0]``    its first rotation stage
setup, SS, ``shift``      +7.76 ns                          +7.75 ns
hold, FF, both modes      +8.3 ps                           +8.5 ps
clock skew, port skew     22.0 ps, 14.2 ps (47 allowed)     37.2 ps, 26.4 ps (41.7 allowed)
power, memories, TT       58.34 mW, 29.83 mW                64.66 mW, 31.48 mW
static drop VDD, VSS      1.26%, 1.15%                      1.33%, 1.28%
synthesized cells         54,445                            56,701
final cells, cell area    61,075, 8,791.7 um2               63,319, 9,204.1 um2
wire length               456,196 um                        452,682 um
mutants, coverage         29 of 30, 18 of 20; 98.9%, 97.0%  the same RTL, the same figures
gate-level runs           24 of 24                          24 of 24
========================  ================================  ================================

The final cell counts are those of ``checks/slvt_share.py`` on the final DEF (fill and taps aside). Sign-off's
``rtl`` check rested 442 (``qrd``) and 416 (``qrd_1g2``) compare points, the lane rotators' outputs, on 20,000
random cycles instead of a proof, and passed; ``make equiv`` and ``make equiv-placed`` proved each grade's netlists.

Own checks
----------

On both layouts every own check of ``make signoff`` passed: the floorplan (chains of 897 or 898 flip-flops,
``scan_en`` over at most 40 loads a net), SLVT (16.8% and 21.8% of the placed cells; 13.9% and 16.9% of the
final cells), the register file at SS and FF placed and routed
(``qrd_1g2`` routed: reads +96.6 ps at SS, writes' hold +9.2 ps at FF), the scan shift of 7,186 bits through the eight
chains, the clock report (memory pins -7 to +35 ps of the flops' mean at SS in ``qrd_1g2``, within the 40 ps
allowed), the views within 3 ps in both modes at SS and FF, the abstract against release 1.2's 157 pins (so the two
grades' abstracts are equal), the four-state reset run on the final netlist (control outputs known after reset; on ``qrd_1g2``'s netlist the bench
of that run also reports unknown output data from cycle 523 on, 305 errors, which the check does not judge), the
spare list, and the congestion probe
(no overflow at either route; with a 35% reserve 3 and 4 crowded edges, none over ``u_col_mem2``'s corner). Each
check's bad copy was caught. The design's checks passed once for both: the program and its proof, the four-state
runs, the long runs, the first-of-burst bug copy, the reject bug copies and mutants (9 of 10 caught, the equivalent
survivor listed), the ECO tools' small cases and the congestion probe's own check.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of ``9d6fad3`` in 32 minutes on 8 threads. It ran
the design's checks once, then built each grade from synthesis to GDS with its views, ran its layout checks and its
whole sign-off:

- The synthesized netlists and final DEFs of both grades are identical to the recorded ones
  (``qrd`` final DEF ``bc4e676d``, ``qrd_1g2`` ``e880ccae``).
- Every own check passed, each bad copy was caught.
- ``qrd``: SIGNOFF PASS, 29 checks, record 15 of 15.
- ``qrd_1g2``: SIGNOFF PASS, 29 checks, record 15 of 15.

Excerpt of its log::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone with an empty HOME passed 25 of 25 steps on ``386244f`` in 11.3 minutes, and on
``63d3532``, whose code equals ``9d6fad3``'s, in 12.5 minutes of step time while other runs shared the machine. The fast grade's steps took 4.4
minutes: placement 66 s, register-file check 2 s, the two equivalence jobs 28 and 29 s, and the early sign-off 136 s.

Before and after
----------------

==================================  ===================  ===================  ===================
Figure                              release 1.4          release 1.5 ``qrd``  ``qrd_1g2``
==================================  ===================  ===================  ===================
period                              940 ps               940 ps               833 ps
setup SS ``func`` / ``shift``       +22.8 ps / +7.73 ns  +25.6 ps / +7.76 ns  +15.5 ps / +7.75 ns
hold FF, both modes                 +8.8 ps              +8.3 ps              +8.5 ps
power, memories (TT, workload)      58.08, 29.86 mW      58.34, 29.83 mW      64.66, 31.48 mW
synthesized cells                   53,766               54,445               56,701
static drop VDD / VSS               1.28% / 1.23%        1.26% / 1.15%        1.33% / 1.28%
SLVT, final cells                   16.6%                13.9%                16.9%
clock skew / port skew              23.9 / 12.5 ps       22.0 / 14.2 ps       37.2 / 26.4 ps
scan chains                         884 or 885           897 or 898           897 or 898
global routing overflow             0                    0                    0
abstract                            release 1.2's        release 1.2's        release 1.2's
==================================  ===================  ===================  ===================

Release 1.4's column is its own record (``runs/2026-12-20-release-1.4.rst``). The chains are longer by 101
flip-flops: release 1.4's three reject registers, now in the RTL, the 90 sequencer slot registers and the 8 more
write-mask registers.

Not run
-------

Flat timing of four instances in a top was not run for either grade. The held-wiring check of the metal-only ECO
needs a routed ECO and did not run, since release 1.5 has none.
