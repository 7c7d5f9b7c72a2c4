First placement at full size
============================

Commit ``03220f5``, ``make place`` and the check targets with 8 threads, from a clean
``build/flow``. The run took the whole RTL (``LANES`` = 3) through synthesis,
floorplan, power grid, scan flop swap, global and detailed placement in under a
minute, and its checks and equivalence proofs in about two more.

Results
-------

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Synthesized cells, flip-flops               62,394, 6,911
Die, core rows                              176.985 x 117.990 um, 421
Utilization at the floorplan, as placed     52.0%, 56%
Placed instances (taps included)            67,637
SLVT share                                  13.7%
Setup WNS, TNS at global placement          -35.8 ps, -84.8 ps
Setup WNS, TNS after detailed placement     +14.0 ps, 0 ps
Hold WNS (ideal clocks)                     +35.1 ps
Register file, read and write, SS           +69.5 ps, +80.9 ps
Register file, read and write, FF           +467.0 ps, +230.7 ps
==========================================  ==========================

The worst path at global placement runs inside a lane's rotator, from
``g_lane[2].u_lane.u_rotator_b.x_stage[0][0]`` to ``y_stage[1][17]``: the first
CORDIC stage with its folded quadrant turn and two chained 18-bit additions
(905 ps of arrival against 869 ps required). The repair at detailed placement
closes it with 1,417 buffers and 1,230 inverters, and the worst path then sits in
the same kind of stage (``g_lane[1]``, stage 2 to 3) at +14.0 ps. At 940 ps a
CORDIC stage has little margin, so the clock tree's skew will decide these paths;
the register file's reads keep about 70 ps.

Checks
------

The floorplan check passed (outline, utilization, macro edges and orientation,
halos with room for hold buffers, pin sides and layers); the scan chains are not
stitched yet, which it reports. Both the synthesized and the placed netlist were
proved equal to the RTL, the placed one with ``scan_en`` held at 0. The equivalence
job still lets an x of the RTL take any value, because synthesis reports two
constant-index findings in the reference.

Each own check was seen failing once on a bad input before this run: the floorplan
check on a turned macro and a moved pin, the SLVT check on a DEF with most cells
swapped to SLVT, the register file report on a false path to a storage flop and on
a 350 ps clock, equivalence on a netlist with one gate swapped, the schedule check
on ``tests/cases/bad_schedule.lst``, the lanes' loop assertion with its limit set to
one cycle, and the four-state check with the output buffer's read count left
unreset.

Not run
-------

Clock tree, routing, the full sign-off run, power and IR drop. The 96-cycle
throughput was measured by a smoke run of 546 estimates on the RTL (all packets
bit-exact against ``scripts/qrd_model.py``, one trailer every 96 cycles), not yet by
the testbench's ``workload`` run.
