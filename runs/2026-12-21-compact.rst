Release 1.6: the compact derivative qrd_compact
===============================================

``qrd_compact`` is ``qrd`` at 940 ps in the outline that the specification's rule
gives for release 1.5's netlist: a die of 172.53 x 115.02 um (3,115 sites by 410
rows) at 52.0% starting utilization, 95.5% of ``qrd``'s die. This record gives the
floorplan trials, the two faults that the first layouts showed, the sign-off of the
level against ``qrd``, and the answers to four open items of release 1.5. ``qrd`` and
``qrd_1g2`` keep release 1.5's layouts.

.. image:: routed_qrd_compact.png
   :width: 600

The picture is ``make GRADE=qrd_compact grade-picture`` of the signed-off layout.

Netlist
-------

``make GRADE=qrd_compact synth`` writes a netlist byte for byte equal to ``qrd``'s
(``synth/qrd.v``, md5 ``4977c4cd``), because the level's file repeats ``qrd``'s grade
values and the synthesis reads nothing of the outline. Sign-off counts 54,445
synthesized cells for both. The floorplan stage prints::

    floorplan: cells 7617.5 um2, macros 2059.9 um2 (8 blocks)
    floorplan: starting utilization 52.0% of the frozen core (18620.8 um2), target 52%
    floorplan: die 172.530 x 115.020 um as frozen, core 3115 sites x 410 rows

Floorplan trials
----------------

Every trial was judged at placement and global route before any detailed route.
Slacks are the flow's at SS (ideal clocks before the tree). The probe routes the
final global route again with a 35% reserve on M2 to M5 and counts the edges that
overflow, over the whole die, over the north-east corner of ``u_col_mem2`` and over
the band between the north and south column memories.

=====================================  =======  ==========  =========  =========  ========  ==================  ============================
Trial                                  Density  Global      Placed     Global     Overflow  Probe edges: all,   Detailed route and final
                                                placement              route                corner, band
=====================================  =======  ==========  =========  =========  ========  ==================  ============================
``qrd``, release 1.5 (reference)       0.56     -1.4 ps     +21.5 ps   +16.8 ps   0         3, 0, 3             +20.9 ps, hold +9.1 ps
1. macros on the site grid             0.56     +10.2 ps    +12.4 ps   +17.4 ps   0         5, 0, 5             658 router violations, stopped
2. macros on the site grid             0.60     +2.3 ps     +7.0 ps    +17.0 ps   0         7, 0, 4             not run
3. macros on the site grid             0.54     -2.1 ps     +18.1 ps   +11.5 ps   0         1, 0, 0             not run
4. pin edges on M5 tracks              0.56     +18.9 ps    +9.1 ps    +15.3 ps   0         5, 0, 4             clean, +20.0 ps, hold +9.0 ps
5. pin edges on M5 tracks              0.54     +0.8 ps     -1.0 ps    +17.3 ps   0         3, 0, 0             clean, +25.6 ps, hold +9.1 ps
6. as 5, M8 straps from 1.84 um        0.54     +0.8 ps     -1.0 ps    +18.9 ps   0         0, 0, 0             clean, +24.8 ps, hold +9.0 ps
=====================================  =======  ==========  =========  =========  ========  ==================  ============================

Trial 6 is the signed-off layout. ``qrd``'s windows are its own (corner 66 to 86 by 28
to 42 um, band 67.9 to 108.6 by 30.2 to 87.5 um); ``qrd_compact``'s follow its macros
(corner 64 to 84 by 28 to 42 um, band 65.9 to 106.6 by 30.2 to 84.8 um).

Lower density spread the cells into the band and relieved it: the band's crowded
edges went from 4 or 5 at 0.56 and 0.60 to none at 0.54, where ``qrd`` has 3. The
placed slack of -1.0 ps at 0.54 is the flow's estimate before the tree, and the
tree's repair and the routed wires left +24.8 ps. The density is 0.54, the halos,
strips, corner caps and 24 um column gap are ``qrd``'s values, and all stand in
``grades/qrd_compact.tcl``. No probe edge crossed the corner caps in any trial.

Router violations at the output memories
----------------------------------------

Trial 1 routed globally without overflow, but detailed routing stopped with 658
violations, every one of them within 0.1 um of x = 162.0, the pin edge of
``u_out_mem0`` and ``u_out_mem1``::

    route: 658 router violations, 0 wiring faults after detailed routing
    violation type: Lef58EolKeepOut
        srcs: net:VDD net:net7409
        bbox = (162.0480, 88.7520) - (162.0730, 88.7520) on Layer M4

By kind they were 350 metal spacings, 165 shorts and 130 end-of-line keep-outs, 605
of them on M4. The memories' signal pins are 24 nm wide on M4 at the macro edge, and
the memories' own M4 supply bars start 48 nm inside it. The site grid put the output
memories at x = 162.000, where an M5 track (x = 0.012 + 0.048 k) runs through the
middle of every pin, so the router's via at the pin left its M4 end too close to the
supply bars. In ``qrd`` the nearest track lies within 8 nm of each memory's pin edge,
and the pins route clean. The floorplan now puts each macro's pin edge
on an M5 track, at most one track from the site grid (``macro_pin_track_pitch``, set
in the level's file only, so that ``qrd`` and ``qrd_1g2`` keep their macros). The output
memories moved to x = 161.964 and the others by 4 to 20 nm; from trial 4 on, detailed
routing ends with no violation.

Stitching stopped on an inverted test enable
--------------------------------------------

The first run of trial 1 stopped at scan stitching::

    Error: scan_stitch.tcl, 295 scan: u_col_mem1.u_read_icg/SE does not follow scan_en

The stitch splits every net of the ``scan_en`` tree that drives more than 40 pins,
with a copy of the net's driver. Here the driver was an inverter of the repair's
chain, and the copy, fed from the inverter's output, inverted its branch, so the read
gate of ``u_col_mem1`` would have left test mode during shift. The stitch's own
polarity trace caught it. An inverter's copy is now fed from the driver's input,
beside the driver. In ``qrd`` and ``qrd_1g2`` every split driver is a buffer, so their
stitch is unchanged.

Static drop and the M8 straps
-----------------------------

The first whole sign-off of trial 5 passed with the drop on VSS at 1.72% (goal 2.0%)
against ``qrd``'s 1.15%::

    drop/VDD  1.2249 %, 8.57 mV at u_col_mem0.macro.u_macro (70.04, 98.736)
    drop/VSS  1.7247 %, 12.1 mV at u_col_mem1.macro.u_macro (102.448, 98.736)

The M8 straps start 4.0 um into the core at a pitch of 21.6 um, VSS first. In
``qrd`` that put VSS straps at y = 92.56 and 114.16 um over the north column memories
(87.5 to 115.5 um); the compact core ends at 112.86 um, so only the strap at 92.56 um
remained over them (84.8 to 112.8 um) and the memories' current reached VSS through
one M8 strap. Starting the M8 straps 1.84 um into the core puts VSS straps at 90.4
and 112.0 um, as in ``qrd``, with the layers, widths and pitches unchanged. Sign-off
``power`` and ``ir`` of trial 6 (``--only power,ir``):

=======  =================  =================  ==================
Rail     ``qrd``            trial 5            trial 6
=======  =================  =================  ==================
VDD      1.26%              1.22%              1.27%
VSS      1.15%              1.72%              1.11%
=======  =================  =================  ==================

The strap count is 27 again, as in ``qrd``, and the abstract's table was written
again from trial 6's abstract.

Sign-off
--------

The whole sign-off of ``qrd_compact`` ran with ``--record`` on trial 6's layout, built
from commit ``100d932``, and its figures stand in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 182 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS qrd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is a lane's micro-rotation stage, the same kind of path as
``qrd``'s (``setup/func/SS``, +30.1 ps)::

    Startpoint: g_lane[1].u_lane.u_rotator_a.x_stage[3][1]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_rotator_a.y_stage[4][17]$_DFF_P_
         3    1.5401    0.0165    0.0283    0.3965 v _077681_/Y (MAJx2_ASAP7_75t_SL)
        10   11.4870    0.0657    0.0472    0.6614 ^ _087782_/Y (XOR2x2_ASAP7_75t_SL)
         1    1.4791    0.0666    0.0415    1.0399 ^ _104723_/CON (FAx1_ASAP7_75t_L)
                                            1.0739   data arrival time
                                            1.1040   data required time
                                            0.0301   slack (MET)

The worst hold path at FF, in both modes, is a scan
hop between two flops of one lane's gated branch (``hold/func/FF``, +8.6 ps, with
the 10 ps uncertainty)::

    Startpoint: g_lane[1].u_lane.load_tag_pipe[7]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_rotator_a.x_stage[2][0]$_DFF_P_
         4    3.3394    0.0222    0.0307    0.1425 v g_lane[1].u_lane.load_tag_pipe[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                        0.0222    0.0001    0.1426 v g_lane[1].u_lane.u_rotator_a.x_stage[2][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)

The output stream keeps +131.5 ps at SS (``output_setup/func/SS``, ``m_axis_tvalid``),
and the shift mode +7.77 ns at SS.

Before and after
----------------

=================================  ========================  ========================
Figure                             ``qrd``, release 1.5      ``qrd_compact``
=================================  ========================  ========================
die                                176.58 x 117.72 um        172.53 x 115.02 um
die area, four instances           20,787 um2, 83,148 um2    19,844 um2, 79,378 um2
starting utilization               49.5%                     52.0%
cells and macros in the core       55.6% (8,791.7 um2)       58.3% (8,800.0 um2)
synthesized, final cells           54,445, 61,075            54,445, 60,950
setup SS ``func`` / ``shift``      +25.6 ps / +7.76 ns       +30.1 ps / +7.77 ns
hold FF, both modes                +8.3 ps                   +8.6 ps
power, memories (TT, workload)     58.34, 29.83 mW           58.35, 29.84 mW
static drop VDD / VSS              1.26% / 1.15%             1.27% / 1.11%
SLVT, placed / final cells         16.8% / 13.9%             13.7% / 16.4%
global routing overflow            0                         0
probe edges: all, corner, band     3, 0, 3                   0, 0, 0
clock skew / port skew             22.0 / 14.2 ps            23.1 / 15.3 ps
memory pins from the flops' mean   -6 to +9 ps (SS)          -2 to +13 ps (SS)
wire length                        456,196 um                461,551 um
=================================  ========================  ========================

The cell area in the core is sign-off's cell area and the 2,059.9 um2 of macros over
the core. The two netlists are the same, so coverage (98.9% of lines, 97.0% of
branches), mutants (29 of 30 and 18 of 20) and the bench (15 of 15, 96 cycles a
decomposition) repeat ``qrd``'s. The compact layout holds 125 fewer final cells and
5,355 um more wire, and the power and drop stay within 0.05 points of ``qrd``'s.

Own checks
----------

Every own check of ``make signoff`` passed on the signed-off layout, and each bad copy
was caught:

- ``make check-floorplan``: the derived outline, 52.0% at the start, eight chains of
  897 or 898 flops, ``scan_en`` over at most 32 loads a net; another outline, a netlist
  of twice the cells and one of half the cells caught.
- ``make check-slvt``: 13.7% of 58,999 placed cells.
- ``make check-regfile`` and ``check-regfile-final``: no violation and no exception;
  routed, reads +131.8 ps at SS and writes' hold +9.1 ps at FF.
- ``make check-scan-shift``: 7,186 bits through the eight chains; a broken chain caught.
- ``make check-clock``: memory pins -2.0 to +13.1 ps from the flops' mean at SS and
  +1.1 to +13.0 ps at FF, against 40 ps; a weak gate caught.
- ``make check-views``: both models within 1.1 ps of the block's port timing in both
  modes at SS and FF, against 3 ps; each bad copy caught.
- ``make check-abstract``: the abstract matches ``qrd_compact``'s table, and its 155
  signal pins keep release 1.2's edges, layers and order along each edge; a moved pin,
  two swapped pins, two pins out of order along their edge and a pin on another edge
  caught.
- ``make xcheck-netlist``: no control output unknown after reset, and the bench passes.
- ``make check-spares``, ``spare-report``: 585 spares in 45 islands as listed.
- ``make congestion-probe``: no overflow at either route, and none with the 35% reserve.
- ``make equiv`` and ``equiv-placed``: the synthesized and placed netlists equal the RTL.

Four-state run of qrd_1g2's netlist
-----------------------------------

Release 1.5 left open why the four-state reset run (``make xcheck-netlist``) on
``qrd_1g2``'s final netlist reports unknown output data from cycle 523 on (305
errors) while ``qrd``'s passes. The first unknown output bit was traced back cycle by
cycle through the netlist with the values dumped from the simulator. It is the
two-state synthesis setting that the specification describes (Size and floorplan),
not a register whose power-up value reaches an output.

The source is the real accumulator of the multiply-accumulate. ``u_mac.acc_real_q``
has no reset, and the RTL loads the first term of each sum in place of the
accumulator (``rtl/qrd_mac.sv``, the ``first_q[5]`` select). At 833 ps synthesis put
that select after the adder's carry chain. The data input of ``acc_real_q[35]`` is
``_087141_`` (``AO331x1_ASAP7_75t_L``), which takes the carry ``_036741_`` of the full adder
``_087138_`` (``FAx1_ASAP7_75t_L``) on one input and its complement ``_036743_`` from
``_087139_`` (``INVx1_ASAP7_75t_L``) on another. With ``first_q[5]`` set it reduces to
``carry | !carry``: 1 in two states, unknown in four while the accumulator still holds
its power-up value. That unknown reaches ``u_mac.result`` at cycle 111, the register
file, the angle unit and the lanes, a column memory at cycle 154, ``u_out_mem0``'s
first word at cycle 501 and ``m_axis_tdata`` at cycle 523. A second source sets bit
45 of each trailer: ``u_in.drop_count_q[13]`` is reset in the RTL, but its next state
``_097251_`` (``AO32x1_ASAP7_75t_R``) is the flop's own QN and its complement during
reset.

=====================================================  ====================================
Run on ``qrd_1g2``'s final netlist (four states)       Result
=====================================================  ====================================
as released                                            305 errors, first at cycle 523
``acc_real_q`` and ``acc_imag_q`` started known        15 errors, trailer bit 45 only
``acc_real_q`` and ``drop_count_q[13]`` started known  bench passes
every flip-flop started at 0, at 1, at random (2)      bench passes each time
``qrd_1g2``'s synthesized netlist                      305 errors, the same gates
RTL, ``make xcheck`` (five tests)                      all pass
=====================================================  ====================================

Every two-state start passes, so no output depends on a power-up value, and no RTL
change follows. ``qrd``'s netlist masks the accumulator with ``first_q[5]`` ahead of
the adder (``_079894_``, ``AOI22x1``, and ``_079836_``, ``NOR2x1``), so its carry is known,
and builds ``drop_count_q[13]``'s reset without the complement (``_094536_``,
``AO32x1``). A trial synthesis at 833 ps without the wire price shows the same
``AO331`` at ``acc_real_q[35]``, so the synthesis clock alone makes the difference.
``qrd_compact`` has ``qrd``'s netlist, and its four-state run passes.

Clock skew of qrd_1g2
---------------------

``qrd_1g2``'s skew of 37.2 ps against ``qrd``'s 22.0 ps, and its memory clock pins at
up to +35 ps, come from the layout and from the rule that hangs the memory clock
gates on the tree, not from a setting. The grades share every clock setting, and the
tree builder balanced both alike (19.6 and 16.7 ps by its own report). The clock
script then hangs each memory's two gates on the branch net nearest to them one level
above the leaves. In ``qrd_1g2`` that chose, for ``u_col_mem3`` and ``u_in_mem1``, two
branches that drive one leaf buffer each and arrive about 30 ps after the others
(``clknet_6_0__f_core_clk`` at 205.2 ps and ``clknet_4_0__f_core_clk`` at 196.9 ps,
against 162 to 175 ps), so those gates' memory pins land at +35.1 and +27.5 ps. Sizing
up those two branch drivers for the gates' load made the two small leaves below them
the latest flops (``clkbuf_leaf_100_core_clk``, 7 spare flops and 3 others, at up to
236.0 ps), and sizing up ``clkbuf_4_6__f_core_clk`` for ``u_out_mem1`` made its leaf
the earliest (198.8 ps).

=========================================  ======================  ======================
Final layout, SS, extracted                ``qrd``                 ``qrd_1g2``
=========================================  ======================  ======================
flop arrival, least, mean, most            196.9, 204.6, 218.8 ps  198.8, 209.6, 236.0 ps
flop spread                                22.0 ps                 37.2 ps
spread without the two late leaves' sinks  22.0 ps                 22.1 ps
memory pins from the flops' mean           -5.5 to +8.7 ps         -6.7 to +35.1 ps
=========================================  ======================  ======================

Both grades meet the clock check (40 ps) and sign-off's clock and port-skew limits,
so ``qrd_1g2`` keeps its released layout. A rule that chose the branch by its arrival
as well as its distance would remove the late gates; it changes both released trees
and stays a listed improvement. ``qrd_compact``'s memory pins lie within
-2.0 to +13.1 ps of the flops' mean at SS.

Other items
-----------

The registered slot lookups of ``rtl/qrd_seq.sv`` were indented again, whitespace
only: ``git diff -w`` is empty, and both grades' synthesized netlists are byte for byte
the released ones (``qrd`` ``4977c4cd``, ``qrd_1g2`` ``5f19aebc``).

The long runs now include seed 152 of the ``mixed`` test, which resets the block
twice while dropped packets wait for a trailer, once with ``m_axis_tready`` held low
and a tone half received and once while packets stream out, with backpressure
throughout. The testbench's options cannot combine that with the sequence-number
wrap: only ``soak_wrap`` reaches the wrap, and it holds ``m_axis_tready`` high, sends
no dropped packet and resets once (``doc/verification.rst``). A bench copy that keeps
the dropped count across a reset fails the new run (``check-soak-reset-drops``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of ``06e28ef`` in 53
minutes on 8 threads. It ran the design's checks once, then built each level from
synthesis to GDS with its views, ran its layout checks and its whole sign-off:

- The synthesized netlists and final DEFs are identical to the recorded ones:
  ``qrd`` ``4977c4cd`` and ``bc4e676d``, ``qrd_1g2`` ``5f19aebc`` and ``e880ccae`` (release
  1.5's), ``qrd_compact`` ``4977c4cd`` and ``fc00f433``.
- Every own check passed, and each bad copy was caught.
- ``qrd``, ``qrd_1g2`` and ``qrd_compact``: SIGNOFF PASS, 28 checks each, record 15 of 15.

That checkout stood where sign-off finds no locked limits to compare, so its ``lock``
check had nothing to judge (N/A). The same command ran again on a clean checkout of
``183054a``, whose code equals ``06e28ef``'s, with the locked limits beside it, in 52
minutes on 8 threads while CI shared the machine for 17 of them. It gave the same
netlists and final DEFs, passed every own check, and compared the limits as well::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS qrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone of ``183054a`` with an empty HOME passed 30 of 30 steps in
17.4 minutes while the second release run shared the machine. ``qrd_compact``'s steps
took 4.5 minutes: the pin script's comparison 0 s, placement 89 s, the floorplan check
18 s, the placed equivalence 32 s and the early sign-off 129 s.

Not run
-------

Flat timing of four instances in a top was not run for any level. The held-wiring
check of the metal-only ECO needs a routed ECO and did not run.
