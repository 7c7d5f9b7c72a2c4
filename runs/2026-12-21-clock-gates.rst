Release 1.7: memory clock gates hung by arrival
===============================================

Release 1.6 hung each memory's two clock gates on the branch net nearest the macro's
clock pins, one memory a branch, and sized that branch's driver up to the root
buffer. The choice looked at distance only. In ``qrd_1g2`` the nearest branches of
``u_col_mem3`` and ``u_in_mem1`` were one-leaf detours that arrive about 30 ps after
the other branches, so those memories' pins landed at +35.1 and +27.5 ps, and the
resized drivers made their single leaves the latest flops (spread 37.2 ps, port
register skew 26.4 ps). This record gives the new clock stage, the trials that led
to it, the post-route clock ECO that brought ``qrd_1g2``'s spread inside its bound,
and the figures of every level before and after.

Only the clock stage, the clock check and a clock pass in the post-route ECO
changed. The RTL, the synthesized netlists
(``4977c4cd`` for ``qrd`` and ``qrd_compact``, ``5f19aebc`` for ``qrd_1g2``), the
floorplans, pins, grid, spare islands, scan order and constraints are release 1.6's,
byte for byte.

Clock stage
-----------

After the tree is built, ``flow/clock_tree.tcl`` propagates the clock and estimates
the tree's wires, so that the branches read their own arrivals (an ideal clock gives
every branch the same one). It then

1. removes detours: a branch that drives a single leaf buffer and clocks a flop
   more than 10 ps after the flops' mean is taken out, and its leaf buffer is fed
   from the net above, where that brings the flops nearer the mean;
2. hangs each memory's gates on a free branch, nearest first, that drives clock
   buffers only with at least two leaves. For each candidate it hangs the gates,
   tries ``BUFx4f``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` on the branch's driver
   and keeps the one that brings the branch's leaf buffers nearest the mean of all
   leaf buffers, and takes the branch when its leaf buffers lie within the window
   of that mean and the memory's clock pins within the window of the flops' mean,
   at SS and FF. The window is 12 ps, 14 ps in ``qrd_compact``;
3. stops, naming the memory, when the arrivals are all equal or when no free branch
   lies in the window. The fallback to a taken branch is gone.

The stage's log for ``qrd_1g2`` (``build/qrd_1g2/logs/5_clock_tree.log``)::

    clock: detour clknet_4_0__f_core_clk with 4 flops removed, clkbuf_leaf_52_core_clk fed from clknet_3_0__f_core_clk, SS flops +11.8 to +11.8 ps before, -2.6 to -2.6 ps after
    clock: 7178 flops on 21 branches, 11 of them qualified for memory gates
    clock: u_col_mem0.macro.u_macro on clknet_4_3__f_core_clk, 10.5 um away, driver clkbuf_4_3__f_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    clock: u_col_mem0.macro.u_macro SS means leaves 178.6 ps, flops 217.7 ps; before the gates SS leaves -1.1 to +0.4 ps; after SS leaves +3.0 to +5.2 ps, memory pins +3.2 to +3.3 ps
    clock: u_col_mem3.macro.u_macro on clknet_4_6__f_core_clk, 62.6 um away, driver clkbuf_4_6__f_core_clk from BUFx4f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    clock: u_col_mem3.macro.u_macro SS means leaves 179.9 ps, flops 218.2 ps; before the gates SS leaves -2.4 to -2.0 ps; after SS leaves -4.8 to +0.2 ps, memory pins +6.3 to +6.4 ps
    clock: u_in_mem1.macro.u_macro on clknet_3_0__f_core_clk, 39.2 um away, driver clkbuf_3_0__f_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    clock: u_in_mem1.macro.u_macro SS means leaves 180.6 ps, flops 218.5 ps; before the gates SS leaves -1.7 to +1.9 ps; after SS leaves +1.4 to +9.4 ps, memory pins +9.3 to +9.3 ps
    clock: u_out_mem0.macro.u_macro on clknet_4_5__f_core_clk, 55.4 um away, driver clkbuf_4_5__f_core_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    clock: u_out_mem0.macro.u_macro SS means leaves 180.8 ps, flops 218.6 ps; before the gates SS leaves -4.4 to -2.2 ps; after SS leaves +2.0 to +3.8 ps, memory pins +11.8 to +11.9 ps

``u_col_mem3`` and ``u_in_mem1``, which release 1.6 hung on one-leaf detours, now
hang on ordinary branches. Only ``u_col_mem3``'s branch was sized up.

Clock check
-----------

``make check-clock`` now holds every flop within 20 ps of the mean at SS and FF, the
spread of the flops at SS within 25 ps, and every memory clock pin within 15 ps of
the flops' mean at SS and FF. Each bound fails on a bad copy whose offset does not
depend on the tree (DR-52):

- the weak gate copy (``u_out_mem0.u_read_icg`` as ``ICGx1_ASAP7_75t_R``) fails the
  memory-pin bound at +138.5 ps (``qrd``), +150.7 ps (``qrd_1g2``) and +157.0 ps
  (``qrd_compact``);
- the weak branch copy (the driver of ``u_col_mem0``'s branch as ``BUFx2_ASAP7_75t_R``)
  fails the flop bound at 92.2, 96.6 and 90.8 ps and the spread at 100.9, 110.0 and
  101.0 ps.

Both copies need a layout, so CI does not run them.

Before and after
----------------

Figures from ``make check-clock`` on the final layouts with extracted wires, and the
port-register skew from sign-off ``clocks``. Release 1.6's figures were rebuilt on
this machine from ``06e28ef`` with the same final DEFs.

=====================================  ===============  ================  ===============
Figure                                 ``qrd``          ``qrd_1g2``       ``qrd_compact``
=====================================  ===============  ================  ===============
Memory pins off the mean, SS, 1.6      -5.5 to +8.7     -6.7 to +35.1     -2.0 to +13.1
Memory pins off the mean, SS, 1.7      -6.2 to +6.9     +1.0 to +10.5     -0.4 to +12.8
Memory pins off the mean, FF, 1.6      +1.1 to +10.7    -1.3 to +24.4     +1.1 to +13.0
Memory pins off the mean, FF, 1.7      +0.5 to +8.9     +3.0 to +8.5      +2.1 to +12.3
Flop spread at SS, 1.6                 22.0             37.2              23.1
Flop spread at SS, 1.7                 20.6             23.3              21.2
Farthest flop from the mean, 1.7       13.7             15.3              12.6
Port-register skew at SS, 1.6          14.2             26.4              15.3
Port-register skew at SS, 1.7          13.3             15.0              13.0        
=====================================  ===============  ================  ===============

Every memory pin and every flop of every level is inside its bound, and every
level's spread and port-register skew meet their targets. ``qrd_1g2``'s figures are
those of its layout with the post-route clock ECO (trial 14); without it the spread
was 26.2 ps, the farthest flop 15.5 ps and the port-register skew 15.3 ps.

Memory paths
------------

``make memory-paths`` reports the worst setup and hold slack into and out of the
memories at both corners, on release 1.6's layouts (rebuilt from ``06e28ef``) and
release 1.7's. They rest on the macros' typical-only views, derated by 10%, so they
are estimates. The table gives the binding corner of each: setup at SS and hold at
FF. Read data runs from the macros into flops, the other groups from flops into the
macros' inputs. The tightest slacks did not get worse: ``qrd_1g2``'s read data and
write data keep +77.1 and +82.5 ps of setup (+76.4 and +71.8 ps before), and ``qrd``'s
address +12.7 ps of hold (+12.1 ps before). Groups with wide margins moved most, up
to 58.6 ps of setup (``qrd_compact``'s enables, +199.1 ps left) and 9.5 ps of hold
(``qrd_1g2``'s read data, +182.0 ps left). ``qrd_1g2``'s 1.7 column comes from its
layout with the clock ECO, on which only the write mask's setup moved (+267.5 ps
without it).

===============  ==========  ==============  ==============  ============  ============
Level            Group       Setup SS, 1.6   Setup SS, 1.7   Hold FF, 1.6  Hold FF, 1.7
===============  ==========  ==============  ==============  ============  ============
``qrd``          read data   +128.1 ps       +137.7 ps       +187.9 ps     +185.5 ps
``qrd``          write data  +125.2 ps       +116.8 ps       +24.9 ps      +22.1 ps
``qrd``          write mask  +373.8 ps       +403.8 ps       +28.3 ps      +21.1 ps
``qrd``          address     +498.7 ps       +488.8 ps       +12.1 ps      +12.7 ps
``qrd``          enable      +246.3 ps       +263.3 ps       +14.9 ps      +15.5 ps
``qrd_1g2``      read data   +76.4 ps        +77.1 ps        +191.5 ps     +182.0 ps
``qrd_1g2``      write data  +71.8 ps        +82.5 ps        +25.2 ps      +20.8 ps
``qrd_1g2``      write mask  +316.1 ps       +268.9 ps       +24.5 ps      +21.8 ps
``qrd_1g2``      address     +348.7 ps       +393.1 ps       +13.0 ps      +15.5 ps
``qrd_1g2``      enable      +205.9 ps       +234.1 ps       +12.9 ps      +16.7 ps
``qrd_compact``  read data   +112.6 ps       +116.5 ps       +195.5 ps     +195.5 ps
``qrd_compact``  write data  +101.1 ps       +107.3 ps       +19.9 ps      +20.3 ps
``qrd_compact``  write mask  +341.0 ps       +426.2 ps       +23.8 ps      +19.6 ps
``qrd_compact``  address     +478.2 ps       +476.0 ps       +19.1 ps      +20.2 ps
``qrd_compact``  enable      +257.7 ps       +199.1 ps       +19.5 ps      +19.4 ps
===============  ==========  ==============  ==============  ============  ============

Trials
------

Each idea was judged at the clock stage and global route of ``qrd_1g2`` first.
Where it routed, the final layout was built and checked, since the placement
estimate of the clock stage moved single leaves by -9 to +7 ps against extraction.

==  ==========================================================  =====================================================
#   Idea                                                        Result on ``qrd_1g2``
==  ==========================================================  =====================================================
1   window 12 ps on the branch net and the memory pins,         routed; memory pins -0.5 to +10.4 ps, spread 26.8 ps
    sizes chosen on both                                        (spares on a sized-up branch at -10.9 ps, two
                                                                one-leaf detours at +15.2 and +15.9 ps)
2   flops of the branch judged instead of its net, window       routed; memory pins -0.1 to +9.7 ps, spread 27.3 ps;
    14 ps, drivers of late branches sized                       sizing does not shorten a detour
3   builder's clusters at most 20 um across                     stage stopped: ``u_out_mem0`` had no branch
4   builder's clusters at most 30 um across                     at 8 threads the detailed router held one M5 spacing
                                                                violation after 8 minutes, stopped
5   builder's skew bound 20 ps                                  global route overflow 4, stopped
6   the router's own tree repair after the gates                global route overflow 1, stopped
7   drivers sized by load (drive grows with the load)           stage stopped: ``BUFx16f`` came out slower than
                                                                ``BUFx12f``, so no branch fitted ``u_col_mem1``
8   leaf-sized drivers, detours removed before the gates,       routed; memory pins +1.0 to +10.5 ps, spread 26.2 ps
    window 12 ps
9   as 8, detours removed again once the gates hang             global route overflow 1 at 90.6, 78.1 um (the north
                                                                column memories' inner corner), stopped
10  as 8, branches that drive leaf buffers only                 stage stopped: ``u_out_mem1`` had no branch
11  as 8, window 14 ps                                          routed; memory pins up to +14.4 ps, spread 28.2 ps
12  as 10, each memory tried alone on its five nearest          stage stopped: ``u_out_mem0`` fitted no branch, its
    branches, then one branch each with the least wire          best at 12.0 ps against the first means
13  as 12, window 14 ps                                         ``u_col_mem2`` off the detour's branch; global route
                                                                overflow 2 at 91.2, 77.5 um, stopped
14  as 8, and clock buffers resized in the post-route ECO on     routed; two buffers resized, memory pins +0.8 to
    the extracted wires while the spread is over 23 ps          +10.5 ps at SS, spread 23.3 ps on the final layout
==  ==========================================================  =====================================================

Trial 8 is the release. On ``qrd`` it keeps release 1.6's branches with smaller
drivers. On ``qrd_compact`` a 12 ps window left ``u_in_mem1`` without a branch (its
nearest at 12.6 ps), so that level's file sets 14 ps.

The spread that ``qrd_1g2`` misses comes from two groups of flops. The earliest are
seven spare flops on ``clknet_leaf_82``, whose branch carries ``u_col_mem3``'s gates
62.6 um away and was sized from ``BUFx4f`` to ``BUFx16f`` for them; the stage
estimated them at -4.8 ps, extraction at -10.7 ps. The latest are ten flops on
``clknet_leaf_100``, a one-leaf detour below ``u_col_mem2``'s branch that the gates'
load made later (+15.5 ps). Trial 9 removed that detour (its flops went to -6.1 to
-0.5 ps at the stage) but left one track of overflow, and trial 13 kept the gates off
that detour's branch and left two. Every overflow of trials 6, 9 and 13 sits on the
same edges, 10 to 14 um south of the gap between the north column memories, which
release 1.6's layout also filled to capacity without overflow; the clock stage's
repair moves the cells there, so the edge tips over with small changes of the tree.
Trials 2, 8 and 11 routed and missed, and the miss stood in ``signoff/pending`` until
trial 14 brought the spread inside its bound; the row is gone.

Post-route clock ECO
--------------------

The ECO stage already read the routed layout on extracted wires, and only there
did the spread show: the clock stage had estimated the spare flops on
``clknet_leaf_82`` at -4.8 ps and extraction put them at -10.7 ps. Trial 14 keeps
trial 8's tree and adds to the ECO a clock pass, which is the one change after the
clock stage in this release; ``make check-clock`` on ``qrd_1g2``'s layout of
``7f3637c`` (spread 26.2 ps, its ends on ``clknet_leaf_82`` and ``clknet_leaf_100``)
is its reason. Where the flops spread over more than 23 ps at SS, the pass resizes
the clock buffer on the earliest or the latest flop's net, or one up to two levels
above it, a round at a time, and keeps the memory pins within 12 ps and every flop
within 17 ps of the mean at FF (``doc/specification.rst``, Scan, clock tree and
routing).

A probe of every size on the two end leaves showed why a pass that sized only
upwards for the late end and downwards for the early one found nothing: in this kit
``BUFx8`` is slower than ``BUFx6f`` and ``BUFx12f``, so ``clknet_leaf_82``'s
``BUFx8`` came 6 ps earlier as ``BUFx6f``, and ``clknet_leaf_100``'s ``BUFx12f`` is
already its fastest size. The pass therefore tries every size from ``BUFx4`` to
``BUFx16f``. It also first held every tried buffer to the tree's 50 ps slew; the
builder leaves ``clkbuf_5_0__f_core_clk``'s net at 58.6 ps, so the bound became
"within 50 ps or no worse than before". The log of ``qrd_1g2``
(``build/qrd_1g2/logs/7_eco.log``)::

    clock: flops spread over 26.2 ps at SS on the extracted wires, spare_16_flop1/CLK at 199.5 ps to spare_07_flop1/CLK at 225.7 ps
    clock: clkbuf_leaf_82_core_clk from BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L, spread at SS 26.2 to 23.6 ps, memory pins +0.8 to +10.5 ps at SS and +3.1 to +8.5 ps at FF, flops within 12.9 ps at FF, slew 37.5 ps
    clock: clkbuf_5_0__f_core_clk from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, spread at SS 23.6 to 22.5 ps, memory pins +0.9 to +10.5 ps at SS and +3.1 to +8.5 ps at FF, flops within 13.4 ps at FF, slew 52.8 ps
    clock: 2 clock buffers resized, the flops spread over 22.5 ps at SS before routing again
    eco: 67 cells added, 2 resized, 0 removed

The 67 cells are the hold buffers that the ECO added before this release too. With
the two buffers' nets routed again, ``make check-clock`` reads the spread at 23.3 ps.
``qrd`` (20.6 ps) and ``qrd_compact`` (21.2 ps) are under the ECO's 23 ps, so their
pass changes nothing and their final DEFs stay ``436f8b04`` and ``87207c4e``.

Sign-off
--------

The layouts of ``qrd`` and ``qrd_compact`` were built from commit ``7f3637c`` and
their whole sign-off run with ``--record``, beside the own checks (``make
signoff-grade`` for ``qrd``, the same checks and ``signoff run`` for ``qrd_compact``).
Commit ``3cf3bab`` rebuilt both with the same final DEFs, since their spread is under
the clock ECO's 23 ps. ``qrd_1g2``'s layout was built from ``3cf3bab``, with the
clock ECO, and signed off by ``make signoff-grade GRADE=qrd_1g2
SIGNOFF_FLAGS=--record`` in 27 minutes on 8 threads. Every run ended in SIGNOFF PASS
with 28 checks passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable)::

    SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qrd_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qrd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==================  ==================  ==================
Figure (sign-off)                   ``qrd``             ``qrd_1g2``         ``qrd_compact``
==================================  ==================  ==================  ==================
Setup, SS, ``func``, 1.6 / 1.7      +25.6 / +28.7 ps    +15.5 / +15.3 ps    +30.1 / +27.5 ps
Hold, FF, 1.6 / 1.7                 +8.3 / +8.6 ps      +8.5 / +8.8 ps      +8.6 / +8.6 ps
Port-register skew, SS              13.3 ps             15.0 ps             13.0 ps
Clock skew                          20.4 ps             23.6 ps             20.6 ps
Power, TT, workload                 58.37 mW            64.79 mW            58.15 mW
Memory power                        29.83 mW            31.47 mW            29.84 mW
IR drop, VDD and VSS                1.26%, 1.15%        1.34%, 1.28%        1.27%, 1.11%
Placed cells, final                 61,143              63,778              60,905
==================================  ==================  ==================  ==================

The port-register skew of ``qrd_1g2`` is set by ``spare_07_flop1`` at 226.3 ps
against a mean of 211.2 ps, one of the spare flops on the detour's leaf (226.5 ps
before the clock ECO). Setup, hold, power, memory power, IR drop and the cell count
of ``qrd_1g2`` equal those of its layout without the clock ECO to the digits shown.
The final DEFs of this release are ``qrd`` ``436f8b04``, ``qrd_1g2`` ``dbf5b6cf`` and
``qrd_compact`` ``87207c4e``, against release 1.6's ``bc4e676d``, ``e880ccae`` and
``fc00f433``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of ``77b924e``, whose
code equals ``7f3637c``'s, with the locked limits beside it, in 84 minutes on 8
threads. It rebuilt every level with the final DEFs above, passed every own check
(``qrd_1g2``'s clock check printing its spread as the miss listed in
``signoff/pending``), and ended::

    SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` 3 of 3 and ``record`` 15 of 15 on each. That run came before the clock
ECO. The same command ran again on a clean checkout of ``1f5a7e5``, whose code equals
``5219726``'s, with the locked limits beside it, in 87 minutes on 8 threads. It
rebuilt ``qrd`` and ``qrd_compact`` with the DEFs above and ``qrd_1g2`` with
``dbf5b6cf``, the clock ECO resizing the same two buffers (spread 23.3 ps at
``make check-clock``), passed every own check, and ended::

    SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

again with ``lock`` 3 of 3 and ``record`` 15 of 15 on each. CI (``.ci/run``, 30 steps) passed 30 of 30 on ``7f3637c`` and on ``77b924e``,
the second in 28.7 minutes beside the release run, and on ``d8ace43`` in 24.1 minutes
alone, one step after another. Run in four groups side by side, it passed 30 of 30 on
``5219726`` in 9.2 minutes and on ``c2387cb`` in 10.8 minutes, each alone. Its runner was first tried on a stand-in make file
whose second group holds a missing target: it printed 2 passed, 1 failed and exited
with 1.

What was not checked
--------------------

- The clock stage judges placement estimates; only the final check with extracted
  wires judges the bounds.
- The clock ECO reads the arrivals on the wires extracted before its own changes are
  routed; the resized buffers' nets moved ``qrd_1g2``'s spread from 22.5 to 23.3 ps,
  and only the final check judges it. The ECO has resized buffers on ``qrd_1g2``
  alone, so its rounds have not been seen to stop on a memory-pin, flop-offset or
  slew bound on a real layout.
- Flat timing of four instances was not run.
- The memory path slacks are estimates on typical-only macro views.
