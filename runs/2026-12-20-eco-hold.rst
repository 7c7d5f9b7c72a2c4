Frozen outline and the post-route ECO for hold
==============================================

The outline frozen with the RTL is now an input of the floorplan and a goal of the
limits (``die_area_um2`` between 20,780 and 20,790 um2). The post-route ECO stage
raises the worst hold slack at FF, which the previous sign-off put at +3.1 ps above
the 10 ps hold uncertainty, to the 6 ps that a block needs inside a flat top.

Frozen outline
--------------

``flow/floorplan.tcl`` now takes the 176.58 x 117.72 um die from
``flow/settings.tcl`` and fits 3,190 sites and 420 rows inside it, which is the
die and core that the old derivation gave. Every stage up to detailed routing
repeated the figures of ``2026-12-20-review-fixes.rst`` exactly. ``make
check-floorplan`` reports::

   floorplan: die 176.580 x 117.720 um (20787.0 um2), aspect 1.500
   floorplan: frozen outline 176.580 x 117.720 um (20787.0 um2)
   floorplan: utilization 52.1% at the start in the frozen outline (target 52%)
   floorplan: PASS
   floorplan: other outline caught, die 176.580 x 117.720 um is not the frozen outline 180.360 x 120.240 um

The floorplan stage was run once on a settings copy with a die of 165.24 x
110.16 um, and stopped as intended::

   floorplan: starting utilization 59.7% of the frozen core (17031.8 um2), target 52%
   Error: floorplan.tcl, 46 floorplan: cells and macros fill 59.7% of the frozen 165.24 x 110.16 um outline,
   over the 52% starting utilization by more than 2 points. Reduce the netlist, or reopen the outline in the specification.

Hold before the ECO
-------------------

On the extracted wires of the routed design the flow read +3.2 ps at FF, and 59
endpoints lay under 9 ps, 5 of them under 6 ps. Every one of them is a scan input
fed straight from the previous flip-flop of its chain, so the skew between two
neighbouring leaves of the tree counts in full. The worst ran from
``g_lane[1].u_lane.direction_held[4]`` into the scan input of
``g_lane[1].u_lane.u_rotator_a.y_stage[1][1]``. No functional path was under 9 ps,
so the stitch order and the tree were left as they are, and the cure is a buffer on
each short scan hop.

The ECO stage
-------------

``flow/eco_extract.tcl`` extracts the routed database in a session of its own and
writes its SPEF. ``flow/eco.tcl`` reads the database and that SPEF, times both
corners, and repairs hold where an endpoint misses 9 ps. It legalizes only the new
cells with every other cell locked, takes the wires off each net that reaches a new
cell, and wires them again by incremental global and detailed routing.

The first version used the repair's default, which also pads endpoints that already
meet the margin. It added 673 buffers and resized 122 cells for the 59 endpoints,
and rerouted 1,551 nets, which took FF hold to +11.5 ps in the flow and +11.3 ps in
sign-off's ``slack`` check (``--only slack,clocks,electrical``, which passed). The
repair now takes on only the endpoints under the margin, through a hook in
``tools/``.

==============================  ==================  ==================  ==================
Flow, extracted wires           Before the ECO      Default repair      Missed ends only
==============================  ==================  ==================  ==================
Worst hold, FF                  +3.2 ps             +11.5 ps            +9.0 ps
Worst hold, SS                  +14.2 ps            +27.3 ps            +25.0 ps
Worst setup, SS                 +14.6 ps            +14.9 ps            +14.6 ps
Cells added                     n/a                 673 buffers         61 ``BUFx2``
Cells resized                   n/a                 122                 0
Nets routed again               n/a                 1,551               122
Detailed routing                0 violations        0 violations        0 violations
==============================  ==================  ==================  ==================

All 61 buffers drive a scan input. The extraction took 2 s and the ECO 9 s on 8 threads. The worst hold after the ECO runs
into the scan input of ``g_lane[0].u_lane.direction_held[2]`` (+9.04 ps in the
flow). Run again on its own output, the stage found both margins met and passed the
database on unchanged (the two files compare equal).

Sign-off
--------

``signoff run signoff/qrd.toml -j 8 --record`` on a clean clone of commit
``ac07575``, after ``make gds``, took 17 minutes and ended **SIGNOFF PASS** with 27
checks passing. The lock had nothing to compare in the clone. The record was written
to ``runs/signoff.csv``.

============  ==================  ==================  =====================
Mode, corner  Setup before        Setup after         Hold after
============  ==================  ==================  =====================
func, SS      +24.4 ps            +24.4 ps            +24.6 ps
func, FF      n/a                 +166.1 ps           +8.2 ps (was +3.1)
shift, SS     +7.73 ns            +7.73 ns            +24.6 ps
shift, FF     n/a                 +7.86 ns            +8.2 ps
============  ==================  ==================  =====================

The worst hold in both modes now runs from ``g_lane[2].u_lane.delayed_result1[19]``
into the scan input of ``g_lane[0].u_lane.delayed_result1[19]``, +8.2 ps against
+9.0 ps in the flow. The other figures moved little: port skew 13.1 ps at SS (at
most 47), clock skew 22.1 ps, IR drop 2.69% VDD and 2.30% VSS, 93.38 mW at TT,
cell area 9,312.4 um2, die 20,787 um2, mutants 29 of 30 and 18 of 20, coverage
98.9% of lines and 96.9% of branches, 24 of 24 gate-level runs.

Some lines of the report::

   PASS  placement    4 of 4 items passed, 26 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=20787 ... setup_slack_ns=0.02441 hold_slack_ns=0.008247 ...
   SIGNOFF PASS qrd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The register-file groups on the routed layout (``make check-regfile-final``) meet
setup by 121.9 ps (read) and 58.0 ps (write) at SS and hold by 12.4 and 9.7 ps at
FF, with no exception.

Not checked
-----------

The ECO stage times only functional mode, whose constraints leave ``scan_en`` free
and so cover the scan hops of shift mode too. Sign-off checked both modes. The
stage's SPEF is extracted without sign-off's via resistances, which is one reason
why the flow reads hold 0.8 ps better than sign-off. Flat timing of four instances
in a top was not run, so the 4 to 6 ps that a top may take is the figure seen on
other blocks, not on this one.
