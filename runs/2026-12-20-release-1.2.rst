Release 1.2: functional ECO for the start of a burst
====================================================

Release 1.2 adds trailer bit 10, ``first_of_burst`` (``doc/interface.rst``), as a
functional ECO on the routed database of release 1.1. The RTL, model and bench
changes are patches in ``eco/``, applied to a copy in ``build/eco1/src``. The patched
RTL was synthesized with the release's settings into the reference netlist, and
``scripts/eco_patch.py`` found the patch by function. ``flow/eco1_patch.tcl`` and
``flow/eco1_route.tcl`` applied it to release 1.1's final database, and the release's
own post-route hold repair, extraction, GDS merge and views then ran unchanged on
``build/eco1``. ``signoff/qrd_eco1.toml`` signs it off against the locked
``qrd_eco1`` limits, with release 1.1's layout frozen.

Patch
-----

The search compared all 8,341 compare points of the two netlists and found exactly
the expected twelve endpoints: the ten new registers (``u_in.burst_open_q``,
``u_seq.context_first_of_burst[0]`` to ``[7]`` and ``u_seq.out_first_of_burst``) and
``wdata_in[10]`` of ``u_out_mem0`` and ``u_out_mem1``. It cut the copied cones at 31
nets of the database with the same function, each proven over its support:
``head_applies`` (34 inputs), the eight context write enables and their complements
(41 to 44 inputs), the output context select decode (10 inputs), ``out_write_trailer``
and ``staged[10]``. A copy back to register outputs would have taken about 88 cells
(DR-34). Both memory pins were driven straight from one ``AND2x2`` with no hold
buffer between, so both moved to the new ``AO32`` and the ``AND2x2`` was removed.
Applied in memory, the patched database equals the reference at every compare point.

========================  =====  ====================================================
Kind                      Cells  Cells
========================  =====  ====================================================
Scan registers            10     ``SDFHx1_ASAP7_75t_R``
Logic                     15     9 ``AO32x1``, 1 ``AO32x2`` (SLVT), 2 ``OA332x1``,
                                 ``OA211x2``, ``OAI21x1``, ``OR2x2``
Inverters                 10     ``INVx1`` on the new registers' outputs
Buffers                   0      the post-route repair found nothing to add
Removed                   1      ``_072337_`` (``AND2x2``), which lost both loads
========================  =====  ====================================================

Each context register hangs on the clock net of its twin ``context_end_of_burst[k]``
(leaves 40, 44 and 45), ``out_first_of_burst`` on that of ``out_end_of_burst`` and
``burst_open_q`` on that of ``position_q[0]`` (leaf 13), which loads on the same
enable; none is on a gated leaf (DR-32). The stage joined each register to the chain
link that passes closest: chain 0 takes ``burst_open_q``, chain 1 one context bit and
chain 2 the other eight, with at most 1.1 um of wire added a register.

How the runs went
-----------------

1. The first whole sign-off of ``qrd_eco1`` with ``--record`` passed every check but
   ``electrical``: the ``AO32x1`` copied from the reference netlist, which was sized
   without wires, drove both memory pins with 457 ps of slew at SS against 320. The
   patch stage now repairs slew and load on the new nets with every base cell and net
   held, which resized that gate to ``AO32x2`` in SLVT. No base cell changed.
2. The second whole sign-off with ``--record`` (commit ``09d282d``'s layout, the one
   of the table below) ended **SIGNOFF PASS**, 29 checks passing and nothing open, in
   13 minutes on 8 threads. Its 13 figures are in ``runs/signoff.csv`` under
   ``qrd_eco1``.

::

   PASS  electrical   13 of 13 items passed, 276 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  frozen       7 of 7 items passed, 288 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 10 changes
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  power        3 of 3 items passed, 693 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: cells_added=35 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=104
   SIGNOFF PASS qrd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

Release 1.1 is the sign-off of its layout (``2026-12-20-release-1.1.rst``) and, for
the corners it did not record, a partial sign-off (``--only slack,power,ir``) of the
same layout, rebuilt here from release 1.1's scripts as the ECO's base. Release 1.2 is the recorded
sign-off above and the own checks of the same layout.

==============================================  ==========================  ==========================
Figure                                          Release 1.1                 Release 1.2 (ECO)
==============================================  ==========================  ==========================
Cells added, removed, moved, resized            --                          35, 1, 0, 0 (goal <= 60, 0)
Nets routed again (sign-off ``frozen``)         --                          104 (82 touched by the ECO)
Placed cells, final                             61,870                      61,904
Cell area (sign-off)                            8,792.4 um2                 8,798.3 um2
Synthesized cells (sign-off ``size``)           54,318                      54,242 (patched RTL)
Setup at SS, func and shift                     +31.4 ps, +7.72 ns          +31.4 ps, +7.72 ns
Setup at FF, func                               +172.0 ps                   +171.9 ps
Hold at SS                                      +20.2 ps                    +20.2 ps
Hold at FF, both modes                          +8.5 ps                     +8.5 ps
Power, total (TT, workload)                     58.09 mW                    58.11 mW (goal <= 65)
  memories, flip-flops, logic, clock tree       29.91, 10.43, 14.07, 3.69   29.91, 10.44, 14.07, 3.69
Static drop, VDD                                1.28% at ``u_col_mem0``     1.285% at ``u_col_mem0``
Static drop, VSS                                1.18% at ``u_col_mem1``     1.182% at ``u_col_mem1``
Scan chains                                     8 of 872 or 873             873, 873, 880, 872, 872,
                                                                            872, 872, 873 (0.9%)
SLVT share of final cells                       16.7% (10,342)              16.7% (10,343)
Clock skew, port-register skew (sign-off)       27.9 ps, 17.9 ps            27.9 ps, 17.9 ps
Mutants, coverage                               29/30, 18/20; 98.9%, 96.9%  29/30, 18/20; 98.9%, 97.0%
==============================================  ==========================  ==========================

The worst setup path through the new cells, on the global route's estimate, runs
from ``u_seq.cycle[2]`` to ``u_seq.out_first_of_burst`` with 105.8 ps to spare at SS.
The 22 nets routed again beyond the 82 that the stage took the wires off are
neighbours that the detailed router moved; no base cell moved. The incremental global
route keeps no congestion markers of its own (the database's four are release 1.1's,
over the corner of ``u_col_mem2``), and detailed routing of the touched nets ended
with no violation in 5 s.

Own checks
----------

==========================  ============================================================================
Check                       Result on the ECO's layout
==========================  ============================================================================
``check-eco1-list``         11 exceptions equal the stage's list; a configuration without one is caught
``check-eco1-patch``        the hand-made pair is patched through its hold buffer; a reference with one
                            unrelated gate changed stops the search
``check-slvt``              16.7% SLVT of 61,904 final cells
``equiv`` (ECO reference)   the resynthesized netlist proved equal to the patched RTL
``check-regfile-final``     setup +94.6 ps (read) and +74.5 ps (write) at SS, hold +10.4 ps at FF
``check-scan-shift``        6,995 bits through 8 chains of 872 to 880, the broken chain 3 caught
``check-clock``             flip-flops 224.8 ps (SS), 127.8 ps (FF); memory pins -2.8 to +13.7 ps at
                            SS; the weak gate caught at +141.2 ps
``check-views``             the ECO's views (``handoff``) within 1.7 ps of its port timing in func and
                            shift mode at SS and FF (3 ps allowed); the bad inputs caught
``xcheck-netlist``          no control output unknown after reset on either final netlist; a copy with
                            one read counter's reset tied off caught
``xcheck-eco1``             ``reset``, ``random``, ``config``, ``malformed``, ``burst_start`` pass in four
                            states on the patched RTL
``check-eco1-bug``          a copy that takes the flag from the position fails ``burst_start`` and
                            ``soak_wrap``
``soak-eco1``               3 of 3 long runs pass; ``soak_wrap`` under ``tone_count`` 0: tone 1 has the
                            flag, tone 65,537 has not
==========================  ============================================================================

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit ``5135d8b``
with ``build/`` empty and 8 threads, in 35 minutes 16 seconds. It built release 1.1's
layout (the same figures as its record), ran release 1.1's own checks on it, built the
ECO from it with the same patch (35 cells added, 1 removed, chains of 873, 873, 880,
872, 872, 872, 872 and 873), ran the ECO's own checks and the patched copy's four-state,
long and broken-copy runs, and then both whole sign-offs. Every own check passed with
its bad input caught.

::

   signoff run signoff/qrd.toml --release --out build/signoff/full
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/qrd_eco1.toml --release --out build/signoff/eco1
   PASS  frozen       7 of 7 items passed, 316 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_decomposition=96 synth_cells=54242 die_area_um2=20787 core_area_um2=19534
     cell_area_um2=8798.3 wire_length_um=5.1867e+05 power_mw=58.106 period_ns=0.94 setup_slack_ns=0.031447
     hold_slack_ns=0.008492 timed_endpoints=37048 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS qrd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` on a clean clone of commit ``ccce71d`` with an empty home) passed 12
steps, ``eco1-function`` among them, in 9 minutes 2 seconds.

What went unchecked
-------------------

- The memories' power and drop remain estimates (Liberty plus the specified 2 mW).
- The search's choice of ``burst_open_q``'s clock twin rests on matching load
  enables in simulation. Sign-off ``equiv`` then proves each register's clock and
  enable.
- The hold-buffer branch of the patch search ran only on the hand-made pair: this
  database drives the memory pins with no hold buffer.
- The four-state reset run checks the four control outputs, not ``m_axis_tdata``.
- The long runs still do not combine the wrap with backpressure, reset or drops, and
  sign-off does not run them.
- Flat timing of four instances in a top was not run.
