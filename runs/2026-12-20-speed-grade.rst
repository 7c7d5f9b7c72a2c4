Speed grade qrd_1g2: trial synthesis, remedies and closure at 833 ps
====================================================================

``qrd_1g2`` is the same RTL as ``qrd`` laid out at 833 ps (1.2 GHz) in the same outline with the same pins. This
record follows it from the first trial to the signed-off layout. All times are at SS in ``func`` mode. Placed timing
is on placement parasitics with ideal clocks, ``make timing-groups``; routed timing is sign-off's ``slack`` check,
grouped by ``scripts/timing_groups.py`` from its ``timing/func/SS/sta.tsv``. A group cell gives the endpoints that
miss the clock and the worst slack in ps; "above +150" means that no endpoint of the group came within 150 ps.

Starting point
--------------

Release 1.4's sign-off at 940 ps, with every slack moved by -107 ps and paths from ``scan_en`` and ``core_rst_n``
given 53 ps back for their smaller budget, leaves 1,310 endpoints short at 833 ps. That estimate keeps release
1.4's netlist, sizes and tree, so it says where the time goes, not what a layout at 833 ps reaches.

=====================================  ====================  ====================
Group                                  Release 1.4 at 940    taken to 833 ps
=====================================  ====================  ====================
register-file word clock gates         0, +29.9              13, -24.1
register-file reads                    0, +126.7             0, +19.7
column memory write masks              0, +71.7              20, -35.3
sequencer program decode               0, +51.7              41, -55.3
output unit's norm squares             0, +40.5              26, -66.5
multiply-accumulate products           0, +45.4              115, -61.6
angle unit                             0, +34.3              135, -72.7
lane rotators                          0, +22.8              953, -84.2
scan enable and reset to registers     0, +51.1              2, -2.9
other                                  0, +54.3              5, -52.7
all endpoints short                    0                     1,310
=====================================  ====================  ====================

The group rules are in ``scripts/timing_groups.py``; the first rule that matches an endpoint names its group, so the
counts differ a little from the plan's (45 decode endpoints there, 41 here, where four fall to other rules).
"Other" is mostly ``m_axis_tready`` into the output register's clock gate and ``scan_en`` into the memories' gates.

Trial synthesis
---------------

Each netlist was placed with the flow of release 1.4 and the 833 ps constraints. The synthesis figures are the
FLOW-040 note; "gplace" is global placement before any repair, "placed" is after detailed placement and its repair.

=========================================  ======  ========  ==============  ======  ==============  =========
Netlist                                    Cells   Area um2  gplace          placed  global route    Overflow
=========================================  ======  ========  ==============  ======  ==============  =========
qrd's, built for 940 ps                    53,774  9,570.4   96, -24.1       +14.3   +10.0           0
built for 833 ps                           56,001  9,797.2   222, -35.9      +10.4   -0.2            2
built for 833 ps, placement density 0.50   56,001  9,797.2   n/a             +0.1    +6.4            19
built for 833 ps, wire price 0.5           57,797  10,060.7  0, +4.3         +15.8   +1.8            0
=========================================  ======  ========  ==============  ======  ==============  =========

Synthesis builds the adders, products and squares for its clock, so the netlist built for 833 ps carries faster
arithmetic: 2,227 more cells than qrd's. Placed and repaired, it was no faster than qrd's netlist under the same
constraints, and its global route overflowed by 2 tracks (4 in the next run, 1 at the first route) over the register
file's read selects and the crossbar between the column memories. A lower placement density spread the logic into
the channels and overflowed 19 tracks. Routability-driven placement changed nothing, because no region reached the
placer's congestion target.

With a wire price of 0.5, synthesis weighs long wires and pins read in both phases against area and builds timed
reads of arrays as trees of multiplexers. Its netlist has 3.3% more cells, none of the 833 ps groups is short even
before placement's repair, and the global route has no overflow. The wire price and the 833 ps synthesis clock are
the settings of ``grades/qrd_1g2.tcl`` alone, so ``qrd``'s netlist does not move with them.

Remedies
--------

Each row is one remedy at its cause, in the order taken; the placed table and the routed table follow.

====  ===========================================  ===================================================================
Step  Remedy                                       Cause and where it shows
====  ===========================================  ===================================================================
R0    none: release 1.4's RTL and flow at 833 ps   the starting point
R1    synthesis at 833 ps with a wire price 0.5    arithmetic built for the clock; congestion over the read selects
R2    own test enable tree for the clock gates     the word gates' enable at the end of the scan enable tree; shows
                                                   only with the tree built, so in the routed table
R3    program slots decoded a cycle ahead; write   cycle count to the sequencer's outputs; one register's buffer
      masks from a register per 16 bits            tree to 32 mask pins
R4    reroute after repair in an incremental       a full second route left one track over on an edge that the
      session; 10% slew and load margin            first route kept clear; a hold buffer's input at 328 ps in
                                                   sign-off against 320
====  ===========================================  ===================================================================

Placed timing at 833 ps (``make timing-groups``; global placement / after placement's repair):

=====================================  ===================  ===================  ===================
Group                                  R0                   R1                   R1 to R3
=====================================  ===================  ===================  ===================
register-file word clock gates         0, +147.2 / above    above / above        above / 0, +145.6
register-file reads                    0, +109.9 / +149.2   above / above        above / above
column memory write masks              above / above        above / above        above / above
sequencer program decode               0, +9.3 / +29.2      0, +30.3 / +15.9     0, +68.5 / +84.5
output unit's norm squares             0, +29.0 / +58.0     0, +18.3 / +39.0     0, +35.8 / +53.0
multiply-accumulate products           1, -5.7 / +23.8      0, +24.2 / +22.1     0, +20.1 / +21.2
angle unit                             48, -28.8 / +23.1    0, +22.0 / +18.3     4, -62.7 / +13.1
lane rotators                          159, -35.9 / +10.4   0, +4.3 / +15.8      7, -13.5 / +13.4
scan enable and reset to registers     0, +31.4 / +86.6     0, +9.6 / +83.5      18, -4.0 / +31.7
other                                  13, -7.0 / +104.2    0, +65.6 / +89.5     8, -28.4 / +72.3
all endpoints short                    222 / 0              0 / 0                42 / 0
=====================================  ===================  ===================  ===================

"above" stands for above +150. After placement's repair no endpoint is short in any step. Before repair the
last column has 42 short endpoints, most in the angle unit, the lanes and the port paths: global placement of the
final netlist draws differently, which moves single paths by tens of ps, and the repair closes them. The program
decode gains 55 ps from R3 after repair; the mask group never comes within 150 ps with ideal clocks.

Routed timing (sign-off ``slack``, ``timing/func/SS/sta.tsv``):

=====================================  ==================  ==================  ==================
Group                                  R1 and R2           R1 to R4            ``qrd`` at 940 ps
=====================================  ==================  ==================  ==================
register-file word clock gates         0, +60.4            0, +38.3            0, +54.4
register-file reads                    0, +206.9           0, +205.7           0, +252.2
column memory write masks              0, +80.2            0, +319.3           0, +375.5
sequencer program decode               0, +43.8            0, +64.2            0, +106.6
output unit's norm squares             0, +33.7            0, +30.1            0, +38.0
multiply-accumulate products           0, +21.2            0, +24.4            0, +34.7
angle unit                             0, +15.3            0, +16.7            0, +35.4
lane rotators                          0, +12.2            0, +15.5            0, +28.7
scan enable and reset to registers     0, +59.1            0, +32.4            0, +42.0
other                                  0, +4.2             0, +22.1            0, +25.6
all endpoints short                    0                   0                   0
=====================================  ==================  ==================  ==================

The R1 and R2 layout met 833 ps before any RTL change, at +4.2 ps (``m_axis_tready`` into the output register's
clock gate). The test enable tree took the word gates from -24.1 ps to +60.4 ps. R3 took the write masks from
+80.2 ps to +319.3 ps and the decode from +43.8 ps to +64.2 ps. The register-file reads needed no remedy of their
own: their selects stay beside the storage (DR-11, DR-44), and the flow's sizing and Vt repair leaves them over
+96 ps at both corners on the routed layout (``make check-regfile-final``).

No CORDIC stage boundary moved and no multiply-accumulate stage was added, so the static program is unchanged and
``make check-schedule`` still proves the factor frame held 187 cycles and the loop 18 (DR-43).

RTL changes
-----------

Both go into both grades, and each names the report that asks for it in its comment and its commit:

- ``qrd_seq``: every program table's slot (frame less phase) is registered from the next cycle's count, so the
  output registers see the table fields and the context lookups only. 90 registers; no row of the program moves,
  and every output keeps its cycle. The first form, which registered whole rows, added 328 registers and took
  ``qrd`` to 56,021 cells, over its goal of 56,000.
- ``qrd_seq``, ``qrd_route``, ``qrd.sv``: the write mask of each column memory comes from four registers, one for
  each 16 mask bits. The first form, one register for each eight bits, overflowed ``qrd``'s global route by 11 tracks
  just north of ``u_col_mem2``'s pin edge, where the 32 registers' clock, scan and data nets met the macros' own.

``qrd`` synthesizes to 54,453 cells by the synthesis note (54,445 by sign-off's count; 53,774 before the RTL changes,
53,766 in release 1.4), within its 56,000.

Worst paths
-----------

``qrd_1g2``, SS setup, ``func`` (sign-off ``timing/func/SS/setup.rpt``, slack +15.5 ps): a lane's row tag into
the first rotation stage, through the lane's own clock gate on both ends::

    0.2326 ^ g_lane[0].u_lane.load_tag_pipe[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.6617 v _093249_/CON (FAx1_ASAP7_75t_L)
    0.9406 ^ _094153_/CON (FAx1_ASAP7_75t_L)
    0.9743 ^ g_lane[0].u_lane.u_rotator_b.x_stage[1][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.9898   data required time
    0.0155   slack (MET)

``qrd_1g2``, FF hold (``timing/func/FF/hold.rpt``, slack +8.5 ps): a scan link inside a lane::

    0.1158 ^ g_lane[0].u_lane.load_tag_pipe[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.1464 v g_lane[0].u_lane.load_tag_pipe[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
    0.1379   data required time
    0.0085   slack (MET)

Pictures
--------

``runs/routed_qrd.png`` and ``runs/routed_qrd_1g2.png`` are the two routed layouts (``make grade-picture``).

Not run
-------

The three attempts that the release allows for a setup miss at 833 ps were not needed. Flat timing of four
instances in a top was not run for either grade.
