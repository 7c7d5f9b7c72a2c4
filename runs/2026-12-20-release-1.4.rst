Release 1.4: metal-only ECO that drops a non-positive configuration beat
=========================================================================

Release 1.4 drops and counts a configuration beat whose ``sqrt_alpha`` is zero or has bit 15 set. It is made on
release 1.3's final database with spare cells and the metal and via layers alone. The figures below come from the
whole sign-off of ``qrd_eco2`` with ``--record`` on the layout of commit ``8b61229`` (recorded in ``8e44e8b``), and
from ``make eco2-checks`` on the same layout.

Patch
-----

The patch has 25 gates and 3 flip-flops, all on spares of five islands west of the input buffer. It taps 23 database
nets (the port's ``sqrt_alpha`` bits, the two buffer entries' load enables in both polarities, the head pointer in
both polarities and the synchronous reset), and re-drives two: the configuration take ``_040276_`` (five loads) and
the drop term ``_040068_`` ahead of ``rebuffer5951``, which drives the net that crosses the block to the counter.

=======================  ======  ======  ======  ======  ======  =====
Kind                     18      19      27      28      29      Total
=======================  ======  ======  ======  ======  ======  =====
``NOR2x1_ASAP7_75t_L``   2       2       2       2               8
``NAND2x1_ASAP7_75t_L``  1       1       1       2               5
``INVx1_ASAP7_75t_L``            1       1       2       1       5
``AOI22x1_ASAP7_75t_L``  1       1       1       1               4
``OAI22x1_ASAP7_75t_L``          1               1       1       3
``SDFHx1_ASAP7_75t_L``   1               1               1       3
Total                    5       6       6       8       3       28
=======================  ======  ======  ======  ======  ======  =====

The count by kind against islands 18, 27, 28 and 36 (``make check-metal-eco-kinds``) fits every kind; the assignment
by distance then took spares of islands 19 and 29 where they lay closer. The flip-flops stand for the reference's
new registers: ``spare_27_flop2`` for ``u_in.buffer_alpha_bad_q[0]``, ``spare_18_flop2`` for
``u_in.buffer_alpha_bad_q[1]`` and ``spare_29_flop2`` for ``u_in.config_reject_q``. The patch leaves no base gate
without a load, so the dead-gate list is empty. The patch search proved all 8,344 compare points of the patched
netlist equal to the resynthesized patched RTL, with the 87 unused spare flip-flops left out, and sign-off ``equiv``
passed on the routed netlist.

Timing trials
-------------

Each trial was judged by the timing stage on the routed change, in about 30 s from rewiring to extraction.

=====  ==================================================  ========================================================
Trial  Patch                                               Result
=====  ==================================================  ========================================================
1      test of the head's ``sqrt_alpha``, drop term        setup -259.2 ps at SS on ``u_in.drop_count_q``; a tapped
       merged at once                                      net lost an M6 jog, so V5 and M6 changed
2      as 1, reject registered, taps held to M5 and below  setup -350.1 ps at SS on ``u_in.config_q[26]``: the head's
                                                           data reached the patch at 870 ps through two inverters
3      test taken as the beat enters the buffer, a flag    setup +26.2 ps through the patch, worst slack of the
       for each entry, reject registered (taken)           block unchanged
=====  ==================================================  ========================================================

The head's data drives the input memories' write pins, and its multiplexer output has a 185 ps slew at 565 ps. A
four-level zero test behind it cannot reach the configuration take, which must settle by about 840 ps.

Worst path through the patch, SS setup (func mode, ``build/eco2/reports/7_eco_func_setup_patch.rpt``)::

    632.0 v _088038_/Y (OR4x1_ASAP7_75t_SL)
    672.3 ^ spare_29_oai1/Y (OAI22x1_ASAP7_75t_L)
    706.3 v spare_29_inv1/Y (INVx1_ASAP7_75t_L)
    751.4 ^ rebuffer5951/Y (INVx2_ASAP7_75t_SL)
   1055.0 ^ u_in.drop_count_q[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
           26.2   slack (MET)

Worst path through the patch, FF hold (func mode, ``build/eco2/reports/7_eco_func_hold_patch.rpt``)::

    Startpoint: s_axis_tdata[15] (input port clocked by core_clk)
    156.5 ^ spare_19_aoi1/Y (AOI22x1_ASAP7_75t_L)
    171.2 v spare_27_aoi1/Y (AOI22x1_ASAP7_75t_L)
    171.3 v spare_27_flop2/D (SDFHx1_ASAP7_75t_L)
           15.2   slack (MET)

Masks
-----

The routing stage routed 62 nets, 1,201 um of wire, on M2 to M5 with no overflow and no router violation, and every
other net's wiring is as it was. ``make mask-diff`` compared the GDS with release 1.3's:

===================  ==========================================  =================
Layers               State                                       XOR (um2)
===================  ==========================================  =================
M2, M3, M4, M5       changed                                     2.29, 4.06, 15.26, 6.60
V1, V2, V3, V4       changed                                     0.06, 0.16, 0.14, 0.09
V0, M1               unchanged
V5, M6, V6, M7       unchanged (held, sign-off ``frozen``)
V7, M8, V8, M9       unchanged (held, sign-off ``frozen``)
===================  ==========================================  =================

Eight masks change: M2 to M5 and V1 to V4.

Before and after
----------------

=====================================  =====================  =====================
Figure                                 Release 1.3            Release 1.4
=====================================  =====================  =====================
cells added, removed, resized, moved   -                      0, 0, 0, 0
nets rerouted                          -                      62
setup at SS, func / shift              +22.8 ps / +7.73 ns    +22.8 ps / +7.73 ns
hold at FF                             +8.8 ps                +8.8 ps
power at TT on the workload            58.07 mW               58.08 mW
memory power                           29.86 mW               29.86 mW
synthesized cells                      54,242                 53,766
static drop VDD / VSS                  1.28% / 1.23%          1.28% / 1.23%
SLVT share of final cells              16.6%                  16.6%
wire length                            485,033 um             485,925 um
clock skew, port skew                  24.0, 12.6 ps          23.9, 12.5 ps
register file SS setup, FF hold        +77.1, +9.2 ps         +77.1, +9.2 ps
scan chains (flip-flops each)          884 or 885             unchanged, shift passes
views against the layout               within 1.1 ps          within 1.1 ps
abstract                               release 1.2's          release 1.2's
four-state netlist run                 passes                 passes
=====================================  =====================  =====================

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of ``b6bba49`` in 36 minutes on 8 threads. It
rebuilt release 1.3's final DEF and the ECO's final DEF byte for byte equal to the ones above, found the same patch,
passed every own check of both levels, and ended:

::

    SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` 15 of 15 for each level. CI (``.ci/run`` on a clean checkout of ``8e44e8b`` with an empty home)
passed 21 of 21 steps in 10 minutes. The long runs on the patched copy (``make eco2-soak``) were added after the release
run and ran on their own: all four pass.

Not run
-------

The release's post-route hold repair does not run on the ECO (DR-41); the timing stage checks instead. No antenna
check applies, since the kit has no antenna rules.
