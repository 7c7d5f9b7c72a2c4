Release 1.3: a new base with spare cells and no overflow
========================================================

Release 1.3 lays release 1.2's function out anew in the frozen outline. ``rtl/``
takes release 1.2's ``eco/rtl.patch`` exactly, ``model/`` and ``tb/`` are the locked
release 1.2 copies, and the ``qrd_eco1`` level is retired; release 1.2 builds from
commit ``5135d8b``. The layout adds 45 islands of spare cells and stops global
routing on any overflow. The figures of release 1.2 below come from the release run
of ``5135d8b`` (sign-off of ``qrd_eco1``); those of release 1.3 from the whole
sign-off of ``qrd`` with ``--record`` on the layout of commit ``f97067b``, and from
the own checks on the same layout.

Function
--------

The folded RTL synthesizes to 54,242 cells, as release 1.2's patched copy did. The
bench, coverage and mutants through sign-off passed on it before any layout ran:
12 runs with ``burst_start``, 98.9% of lines and 97.0% of branches, 29 of 30 and 18
of 20 mutants caught, the same three survivors as before. The second ``mixed`` seed
now runs as the long run ``mixed12``, and ``make check-first-of-burst-bug`` shows
``burst_start`` and ``soak_wrap`` failing on the copy with the flag taken from the
burst position. The functional-ECO tools kept their algorithms under general names
(``flow/functional_eco.mk``); their own checks now read only ``tests/cases``.

Congestion
----------

Every run below routed with a quarter of M2 to M5 kept for pin access, and from now
on any overflow stops the stage. Release 1.1's layout, and so release 1.2's, left
four edges one track into that reserve, all within 9 um above the north-east corner
of ``u_col_mem2`` (congestion report of release 1.1's final global route)::

   (74.67, 30.21)  usage 27 of 27      (74.67, 36.48)  usage 24 of 24
   (75.24, 30.21)  usage 27 of 27      (74.67, 38.76)  usage 25 of 25

The nets through them run from cells west of the macro's top to cells east of it,
plus a scan link to a hold buffer in the pin strip and the macro's ``wen_in``. The
column memories block M2 to M4, so east-west routes turn round their inner ends,
and the gcells that straddle a macro edge keep only part of their capacity. With
the folded netlist the crowding moved: the first route left edges at the south-west
and south-east corners of ``u_col_mem0`` (capacity 17 and 18) and in the crossbar
below the north pair, where the 64 read-data pins of ``u_col_mem0`` and
``u_col_mem1`` leave within 6 um of their inner bottom corners. A probe that routes
the same layout with a 35% reserve drew the map: release 1.1 filled the lower
channel above ``u_col_mem2`` and ``u_col_mem3``, release 1.3's first layout the upper
channel below ``u_col_mem0`` and ``u_col_mem1``.

The fixes were judged at global route, with spares, each on the same netlist:

=================================================  ===========  =======================  ========
Placement                                          Pins         Overflow SS              setup
=================================================  ===========  =======================  ========
no cap                                             by netlist   3, then 8                +8.0 ps
routability-driven placement, target 0.85          by netlist   1, then 2                +12.0 ps
crossbar (60, 50)-(104, 90) at 45%, cap kept       by netlist   stopped in legalization  n/a
crossbar (60, 50)-(104, 90) at 50%, lifted         by netlist   2, then 0                +11.6 ps
crossbar (60, 30)-(104, 90) at 50%                 by netlist   0, then 0                +10.6 ps
crossbar (60, 50)-(104, 90) at 55%                 by netlist   3, then 0                +15.4 ps
whole channel, 8 um past the macros, at 50%        by netlist   74, then 59              +1.1 ps
crossbar (60, 30)-(104, 90) at 50%                 release 1.2  4, then 7                +7.9 ps
crossbar (56, 30)-(116, 90) at 50%                 release 1.2  24, then 24              +10.8 ps
crossbar (60, 30)-(112, 90) at 52%                 release 1.2  38, then 26              -1.3 ps
crossbar at 50% and routability target 0.9         release 1.2  2, then 2                +10.7 ps
routability target 0.85 alone                      release 1.2  9, then 6                +9.0 ps
no cap                                             release 1.2  6, then 3                +18.8 ps
crossbar at 50% and the four inner corners at 35%  release 1.2  0, then 0                +12.5 ps
four inner corners at 35% (trial)                  release 1.2  0, then 0                +14.1 ps
four inner corners at 35%, spares off the corners  release 1.2  0, then 0                +13.7 ps
the same, spare scan inputs on their own output    release 1.2  0, then 0                +12.0 ps
=================================================  ===========  =======================  ========

Overflow is given after the first route and after repair; setup is the flow's at
global route. A cap over the crossbar pushed its cells to the edges of the capped
region, and where such an edge met a macro corner the crowding only moved; with
the pins fixed, no crossbar box that passed before did so again. Routability-driven
placement changed nothing until its target went below 1, and then not enough. The
caps round the four inner corners, each 16 um across the pin edge, 8 um into the
channel and 6 um along the macro, take the crowding where it starts and pass with
either pin set. The caps are lifted before legalization, because the detailed
placer refuses fixed cells under a capped blockage (DPL-9532).

========================================  =============  =============  ==============
Edges over the reserve                    Release 1.1    1.3, no cap    1.3, taken
========================================  =============  =============  ==============
final global route, 25% reserve           4              3              0
  of them over ``u_col_mem2``'s corner    4              0              0
probe with a 35% reserve                  216            135            2
  of them over the corner (report)        36             0              0
probe with a 45% reserve                  4,798          2,824          8
  of them over the corner (report)        355            13             0
========================================  =============  =============  ==============

The corner window is (66, 28) to (86, 42) um; ``make congestion-probe`` prints these
counts for the current layout.

Pins
----

The first release 1.3 layout placed its pins by the folded netlist, and ``make
check-abstract`` failed: 152 pins stood elsewhere than in release 1.2's abstract.
``flow/pins.tcl``, generated by ``scripts/freeze_pins.py`` from release 1.2's final
DEF, now places every signal pin, and the abstract matches release 1.2's in outline,
all 157 pins, their order and their shapes.

Spare cells
-----------

``flow/spare_cells.tcl`` placed 45 islands of 13 cells after global placement; every
cell lies within 15.6 um of one. The tie fanout repair of detailed placement left the
dont_touch tie cells and nets alone, as did repair and the ECO stage, and every stage
from ``4_detail_place`` to ``final`` printed ``keeps all 585 spare cells and 1800 pins
as listed``. The stitch could not move a spare flip-flop's scan input off its
dont_touch tie net (ODB-0372), so that input was first left open until the stitch.
CI's run of ``make place`` on commit ``4fc1e99`` then failed: the mode check's
``check_setup`` listed the 90 open scan inputs as unconstrained endpoints, and
``make signoff`` had not run that check. Each spare flip-flop's scan input now reads
its own output until the stitch, and ``make signoff`` runs ``make place``. No check of
the flow reports the tied data pins: the mode check, the floorplan check, the
equivalence runs and sign-off all pass with the spares in place, so no filter was
written.

======  =====  ==========  ===========  ============  ===============
Kind    Count  Area (um2)  Leakage, TT  Clock power   Vt
======  =====  ==========  ===========  ============  ===============
flop    90     32.8        233 nW       188 uW        LVT
inv     90     3.9         47 nW        -             LVT
nand    90     7.9         88 nW        -             LVT
nor     90     7.9         94 nW        -             LVT
aoi     45     6.6         26 nW        -             LVT
oai     45     6.6         34 nW        -             LVT
buf     45     5.2         1,221 nW     -             SLVT
tielo   45     2.0         0.1 nW       -             LVT
tiehi   45     2.0         0.1 nW       -             LVT
all     585    74.8        1.74 uW      188 uW
======  =====  ==========  ===========  ============  ===============

Clock power is the flip-flops' internal power on the clock (165 uW) and their clock
pins' share of the leaf nets (23 uW), from ``make spare-report`` at TT.

Sign-off
--------

The first whole sign-off of ``qrd`` with ``--record``, on the layout of ``e2b02bf``
(spare scan inputs open until the stitch), ended **SIGNOFF PASS** with 28 checks,
+20.4 ps of setup and 58.34 mW. After the fix above the layout changed a little, and
the second, on the layout of ``f97067b``, ended **SIGNOFF PASS**, 28 checks passing
and nothing open, in 12 minutes on 8 threads. Its 13 figures replace the ``qrd``
rows of ``runs/signoff.csv``; the rows of the retired ``qrd_eco1`` level were taken
out. Every own check passed on the same layout: floorplan, SLVT, register file at SS
and FF (setup +77.1 ps, hold +9.2 ps), scan shift through all eight chains,
clock report, views in both modes (within 3 ps), abstract against release 1.2's,
spare list and table, four-state reset run, equivalence of the synthesized and the
placed netlist, and the ECO tools' own cases.

=========================================  ==========================  ==========================
Figure                                     Release 1.2                 Release 1.3
=========================================  ==========================  ==========================
Synthesized cells                          54,242                      54,242
Placed cells (sign-off)                    61,904                      61,251
Cell area                                  8,798.3 um2                 8,734.1 um2
Sequential cells                           6,987                       7,077 (90 spares)
Logic cells (multi-input)                  37,804                      37,748 (270 spares)
Inverters, repair inverters                9,126, 3,060                9,506, 2,671
Buffers, repair buffers, clock buffers     17, 4,013, 542              61 (45 spares), 3,391, 352
Tie cells                                  284                         374 (90 spares)
Utilization, routed (sign-off)             56.0%                       55.7%
Utilization after stitching, with and      n/a                         54.2%, 53.8%
without the spares (floorplan check)
Wire length                                518,668 um                  485,033 um
Vias                                       745,938                     706,126
Setup, SS, functional / shift              +31.4 ps / +7.72 ns         +22.8 ps / +7.73 ns
Setup, FF                                  +171.9 ps                   +174.6 ps
Hold, SS / FF, both modes                  +20.2 / +8.5 ps             +23.1 / +8.8 ps
Clock skew, port skew (SS)                 27.9 ps, 17.9 ps            24.0 ps, 12.6 ps
Power, TT, workload                        58.11 mW                    58.07 mW
  memories (estimate)                      29.91                       29.86
  flip-flops                               10.44                       10.46
  logic                                    14.07                       14.07
  clock tree                               3.69                        3.68
  leakage, within the groups               1.16                        1.14
Static drop, VDD / VSS (estimate)          1.29% / 1.18%               1.28% / 1.23%
Scan chains                                873, 873, 880, 872 x4, 873  884 or 885 each (0.1%)
SLVT share of final cells                  16.7%                       16.6%
=========================================  ==========================  ==========================

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``34c18a0``
rebuilt the layout from the RTL and gave the same figures: the spare table, the
abstract and the congestion counts matched, and every own check passed, the four long
runs and the first-of-burst bug copy among them. The sign-off under the release bars
ended **SIGNOFF PASS**, 29 checks passing (record 15 of 15) and nothing open, in 16
minutes on 8 threads. CI (``.ci/run``, clean checkout, empty HOME) passed its 13 steps
on the same commit in 6 minutes; on commit ``4fc1e99`` it had failed ``make place``,
as above.

Not checked
-----------

The flat timing of four instances in a top was not run. No ECO has used the spare
islands yet, so their use rests on the metal-only argument of DR-37, not on a run;
the ECO stages still add new cells, and mapping a patch onto the islands is the next
ECO's work. The spare flip-flops load zero in functional mode and are simulated only
in the scan shift and gate-level runs. The memories' power and drop remain
estimates.
