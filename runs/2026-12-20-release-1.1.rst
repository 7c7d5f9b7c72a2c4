Release 1.1: memory clock gating, area recovery and the block's share of the drop
==================================================================================

Release 1.1 is the block's first power and area recovery, on the frozen outline and
pins of release 1.0. The memory clock pins are gated (``rtl/qrd_sram_1r1w.sv``), the
netlist is synthesized at the highest mapping effort for two-state simulation, and
sign-off judges four new goals from ``signoff/qrd.toml``: power at most 65 mW, the
memory group at most 35 mW, at most 56,000 synthesized cells and at most 2.0% of
static drop on each rail.

Sign-off with ``--record``
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit ``46db16d``,
with ``build/`` empty and 8 threads, in 14 minutes 27 seconds. Every own check
passed first, each with its bad input caught, and the whole sign-off ended
**SIGNOFF PASS** with 28 checks passing and nothing open. The record wrote its 13
figures to ``runs/signoff.csv``.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  clocks       10 of 10 items passed, 482 s
   PASS  power        3 of 3 items passed, 562 s
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  ir           2 of 2 items passed, 628 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_decomposition=96 synth_cells=54318 die_area_um2=20787 core_area_um2=19534
     cell_area_um2=8792.4 wire_length_um=5.1819e+05 power_mw=58.089 period_ns=0.94 setup_slack_ns=0.031448
     hold_slack_ns=0.008492 timed_endpoints=36998 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS qrd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

Release 1.0 is the sign-off of ``2026-12-20-eco-hold.rst`` (commit ``ac07575``) and
its own checks; release 1.1 is the run above and the own checks of the same run.
Power is sign-off's, at TT on the workload; its groups add up to the total, with
leakage counted within them (DR-28).

==============================================  ==========================  ==========================
Figure                                          Release 1.0                 Release 1.1
==============================================  ==========================  ==========================
Power, total                                    93.38 mW                    58.09 mW (goal <= 65)
  memories (Liberty + 2 mW each)                63.20 mW                    29.91 mW (goal <= 35)
  flip-flops                                    10.60 mW                    10.43 mW
  logic                                         15.62 mW                    14.07 mW
  clock tree                                    3.96 mW                     3.69 mW
  leakage, within the groups above              1.18 mW                     1.16 mW
Synthesized cells (sign-off ``size``)           61,739                      54,318 (goal <= 56,000)
Cell area (sign-off)                            9,312.4 um2                 8,792.4 um2
Static drop, VDD                                2.69% at ``u_in_mem1``      1.28% at ``u_col_mem0``
Static drop, VSS                                2.30% at ``u_out_mem0``     1.18% at ``u_col_mem1``
Setup at SS, functional and shift               +24.4 ps, +7.73 ns          +31.4 ps, +7.72 ns
Hold at FF, both modes                          +8.2 ps                     +8.5 ps
Flip-flop clock, mean and spread, SS            212.6 ps, 23.0 ps           224.8 ps, 28.9 ps
Memory clock pins against that mean, SS         +24 to +32 ps (8 pins)      -3 to +14 ps (16 pins)
Memory clock pins against that mean, FF         +14 to +20 ps (8 pins)      +1 to +10 ps (16 pins)
Clock skew, port-register skew (sign-off)       22.1 ps, 13.1 ps            27.9 ps, 17.9 ps
Utilization at the start, as routed             52.1%, 58.6%                49.3%, 56.0%
SLVT share of placed cells                      9.8%                        19.9%
Mutants, coverage                               29/30, 18/20; 98.9%, 96.9%  29/30, 18/20; 98.9%, 96.9%
==============================================  ==========================  ==========================

In release 1.0 the clock report counted one clock pin a memory; both pins of a
memory were fed by one buffer then. The memories' Liberty power on the workload is
0.55 mW (each output memory), 0.96 mW (each input memory) and 2.21 to 3.44 mW (the
column memories), against 5.9 mW each before the gates.

How the runs went
-----------------

Each step was judged on the layout the flow built, a few minutes a run on 8
threads; ``runs/README.rst`` lists the rows.

1. Gating with ``ICGx4_ASAP7_75t_R``, the cell the plan named, closed timing but
   clocked the memory pins 36 to 65 ps after the flip-flops' mean at SS: the gate
   gave 70 to 88 ps of delay into the 25 fF pin. ``make check-clock`` now fails
   beyond 40 ps. ``ICGx8DC_ASAP7_75t_L`` (36 ps in its Liberty at SS) put them at
   +4 to +22 ps, and a partial sign-off (``--only power,ir,slack,clocks,
   electrical,size``) read 59.26 mW, 29.86 mW in the memories and 1.30% of drop,
   with setup +21.9 ps and hold +8.1 ps. The gating alone met the power, memory
   and drop goals.
2. Synthesis at the default effort gave 60,827 cells. ``scripts/flop_inverters.py``
   found 5,568 inverters behind flip-flops, 4,507 of them on flip-flops whose stored
   value and complement are both read. The settings tried against them are listed
   in ``tools/README.rst``: registers storing their complement, the kit's inverting
   ``xp`` cells, prices on reading both values, and the mapping effort. The
   highest effort gave 57,895 cells; its layout left 9 gcell edges one track into
   the pin-access reserve above the corner of ``u_col_mem2``, which the global
   route stage allowed up to 5. Detailed routing wired them with no violation, and
   the allowance became 10.
3. A whole sign-off with ``--record`` on commit ``0e1d441`` (57,887 cells in
   sign-off's count) passed every check but the cell goal, and ended SIGNOFF OPEN
   with that goal on the pending list.
4. Building the netlist for two-state simulation (``tools/README.rst``) dropped
   the gates that only keep unknown values as the RTL's simulation shows them:
   54,326 cells. Its clock tree grew a level, and both north column memories'
   gates hung on one branch, 42 and 66 um away; the latest flip-flops were clocked
   37 ps after the mean at SS, over the 30 ps that ``make check-clock`` allows.
   With one memory a branch, the latest (31 ps after the mean) sat on the
   ``BUFx4f`` branch that fed ``u_col_mem1``'s gates 79 um away. That branch's
   driver, and each other branch that feeds gates, now becomes a ``BUFx16f``: the
   flip-flops spread 27.2 ps at SS and the memory pins lie within 13.2 ps of the
   mean.
5. The first clean-checkout run of that layout stopped at ``make
   check-floorplan``: a ``BUFx12f`` drove 64 scan enables, over the check's 48.
   The stitching stage now splits such nets above 40 pins, which added one buffer
   (33 loads at most), and the run above passed.

Own checks of the recorded run
------------------------------

==========================  ============================================================================
Check                       Result
==========================  ============================================================================
``check-schedule``          program proof passes, the broken listing is caught with 3 errors
``xcheck``                  ``reset``, ``random``, ``config``, ``malformed`` pass in four states
``check-floorplan``         frozen outline, 49.3% at the start (noted as below 52%, not judged), 8 chains
                            of 872 and 873, scan enable at most 33 loads a net; another outline and a
                            netlist of twice the cells (98.7%) caught
``check-slvt``              19.9% SLVT of 58,772 placed cells
``check-regfile``           placed: read and write groups pass at SS and FF, no exception
``check-regfile-final``     routed and extracted: setup +94.6 ps (read) and +75.1 ps (write) at SS, hold
                            +10.4 ps at FF, no exception
``check-scan-shift``        6,985 bits through 8 chains, the broken chain 3 caught
``check-clock``             flip-flops 224.8 ps (SS) and 127.8 ps (FF) on average, 16 memory pins listed
                            with their gates; one gate swapped for ``ICGx1_ASAP7_75t_R`` caught at
                            +141.2 ps
``handoff``                 GDS, LEF, netlist, Liberty and SPEF at SS and FF, func and shift SDC;
                            registers clocked 198.5 ps (SS) and 117.6 ps (FF) after a sharp edge
``check-views``             LEF matches the DEF, Liberty within 1.7 ps of the block's port timing at SS
                            and FF; another outline, an M9 obstruction and the slow model as the fast
                            one caught
``soak``                    3 of 3 long runs pass in 18 s
``equiv-placed``            synthesized (``make equiv``) and placed netlists proved equal to the RTL
                            (run beside the recorded run on the same scripts; not part of ``make
                            signoff``, and CI runs both on every landing)
==========================  ============================================================================

What went unchecked
-------------------

- The memories' power is only their Liberty's on the workload plus the specified
  2 mW; power and drop are estimates, as in release 1.0.
- A four-state simulation of the gate netlist was not run beyond the scan shift;
  built for two-state simulation, it may show unknowns where the RTL's shows values
  (``tools/README.rst``). The gate-level runs of sign-off are two-state.
- Flat timing of four instances in a top is still not run; the 6 ps hold margin
  rests on figures seen on other blocks.
- The views check compares the functional mode only.
- Complemented registers were never produced by synthesis, so whether sign-off
  pairs them with their RTL registers was not seen.

Release 1.1 from a clean checkout
---------------------------------

Release 1.1 is commit ``c14e718``, tagged ``v1.1``. ``make signoff
SIGNOFF_FLAGS=--release`` ran on a clean clone of it beside the project, with
``build/`` empty and the default 8 threads, in 16 minutes 41 seconds. Every stage
repeated the figures of the recorded run: 54,326 cells in synthesis's count, one
buffer added to the scan enable tree, 4 tracks in the reserve at global route, no
violation in detailed routing, and +25.1 ps setup at SS and +9.1 ps hold at FF
after the ECO on the extracted wires. Every own check passed with its bad input
caught, with the figures of the table above (the long runs in 16 s). The
sign-off under the release bars then ended **SIGNOFF PASS** with 29 checks, the
lock compared (3 of 3) and ``record`` finding all 15 figures within bounds of
``runs/signoff.csv``; nothing is on a pending list.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_decomposition=96 synth_cells=54318 die_area_um2=20787 core_area_um2=19534
     cell_area_um2=8792.4 wire_length_um=5.1819e+05 power_mw=58.089 period_ns=0.94 setup_slack_ns=0.031448
     hold_slack_ns=0.008492 timed_endpoints=36998 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 stays buildable: ``make gds`` on a clean clone of ``d6b0d5a``
(tag ``v1.0``) with 4 threads rebuilt its layout in 6 minutes 27 seconds, with the
same +14.6 ps setup at SS and +9.0 ps hold at FF after its ECO as recorded in
``2026-12-20-release-1.0.rst``.
