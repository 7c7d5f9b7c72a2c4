Release 1.0
===========

Release 1.0 is commit ``d6b0d5a``, tagged ``v1.0``. Its layout is the one of
``2026-12-20-eco-hold.rst``: the later commits change the hand-off views, the own
checks, the long runs of the testbench and the documents, and not the flow up to
the final database.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of ``d6b0d5a`` beside
the project, with ``build/`` empty and the default 8 threads. It took 14 minutes
25 seconds from synthesis to the verdict. Every stage repeated the figures of the
ECO run: 61,747 synthesized cells, setup +10.6 ps and overflow 1 (reserve only) at
global route, no violation in detailed routing, 61 buffers and 122 nets in the ECO,
and +14.6 ps setup at SS and +9.0 ps hold at FF on the extracted wires.

Then came every own check, each passing, with its bad input caught where it has one:

==========================  ============================================================================
Check                       Result
==========================  ============================================================================
``check-schedule``          program proof passes, the broken listing is caught with 3 errors
``xcheck``                  ``reset``, ``random``, ``config``, ``malformed`` pass in four states
``check-floorplan``         die 176.58 x 117.72 um as frozen, 52.1% at the start, 8 chains of 872 and
                            873, a settings copy with another outline caught
``check-slvt``              9.8% SLVT of 65,512 placed cells
``check-regfile``           placed: read and write groups pass at SS and FF, no exception
``check-regfile-final``     routed and extracted: setup +121.9 ps (read) and +58.0 ps (write) at SS,
                            hold +12.4 and +9.7 ps at FF, no exception
``check-scan-shift``        6,985 bits through 8 chains, the broken chain 3 caught
``check-clock``             flops at 212.6 ps (SS) and 122.3 ps (FF) on average, 23.0 and 15.0 ps apart
``handoff``                 GDS, LEF, netlist, Liberty and SPEF at SS and FF, func and shift SDC
``check-views``             LEF matches the DEF, Liberty within 1.2 ps of the block's port timing at SS
                            and FF, another outline, an M9 obstruction and the slow model as the fast one
                            caught
``soak``                    3 of 3 long runs pass in 13 s
==========================  ============================================================================

Sign-off with the release bars
------------------------------

``signoff run signoff/qrd.toml --release`` then ended **SIGNOFF PASS** with 29 checks
passing, the lock compared and ``record`` finding all 15 figures within bounds of
``runs/signoff.csv``. Nothing is on a pending list. Frozen, antenna, rebuilt, levels
and faults had nothing to judge.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_decomposition=96 synth_cells=61739 die_area_um2=20787 core_area_um2=19534
     cell_area_um2=9312.4 wire_length_um=4.8261e+05 power_mw=93.384 period_ns=0.94 setup_slack_ns=0.02441
     hold_slack_ns=0.008247 timed_endpoints=36950 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing models
-------------

At each corner the views check times a small top that holds the block as its
Liberty cell, with the block's port budgets, ``BUFx4`` drivers and loads, and
compares it with the block's own timing of the same port paths on its SPEF.

==============  ============  ========  ========  ========  ========
Ports           Check         SS block  SS model  FF block  FF model
==============  ============  ========  ========  ========  ========
``s_axis_*``    input setup   194.6     195.1     354.7     355.2
``s_axis_*``    input hold    87.4      86.8      23.4      22.7
``m_axis_*``    output setup  93.9      92.8      200.0     199.0
``m_axis_*``    output hold   72.4      73.1      28.7      29.2
``scan_in*``    input hold    41.3      40.5      10.5      9.7
==============  ============  ========  ========  ========  ========

The table shows five of the 16 rows a corner, in ps. The largest difference is
1.2 ps, against a tolerance of 3 ps. The model keeps one worst arc a pin and reads
its tables at the top's slews and loads, and the block's side is timed without
clock reconvergence credit, which the model cannot carry.

A view written with the port driver in its constraints was tried as the bad input
first. The layout tool wrote the same file with and without ``set_driving_cell``,
and a fast view written with both corners loaded differed from the single-corner
one only in its minimum period, so neither mistake could be caught by timing. The
check therefore takes the slow model standing in for the fast one as its bad
input, which puts 16 rows off by up to 159 ps.

Not checked
-----------

Shift mode is not compared in the views check, because its case analysis cannot be
set on a pin of a Liberty cell. The abstract was read by the timing check only, not
by a top-level router or grid generator. Flat timing of four instances in a top
was not run.
