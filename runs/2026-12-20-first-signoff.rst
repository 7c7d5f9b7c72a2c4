First full sign-off run
=======================

``signoff run signoff/qrd.toml --record`` on the routed layout of
``2026-12-20-first-route.rst`` (scripts of commit ``f107096``), in 25 minutes. The
verdict was SIGNOFF FAIL: 26 checks passed, ``ir`` and ``sdc`` failed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

Results
-------

=============  =========================================================================
Check          Result
=============  =========================================================================
function       bench 12 of 12, coverage passes, mutants 47 of 50 caught, gatesim 24 of 24
logic          size, equiv, rtl, structure and crossings pass; 431 of 21,994 rtl compare
               points rest on random cycles (rotator outputs)
timing         slack passes in both modes at SS, TT and FF (setup +28.0 ps, hold +6.7 ps);
               clocks, electrical, parasitics, corners, constrained, exceptions pass
layout         placement, macros, grid, routing and power pass (91.7 mW on the workload)
decks          DRC (44 of 216 windows drawn) and LVS pass
goals          ``bench_cycles_per_decomposition`` = 96 (at most 96)
=============  =========================================================================

Failures
--------

``sdc`` failed on four items, for example::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]]
   gives input_ns (the SDC has [0, 0.47] ns against the mean clock arrival at SS)

The scan ports had delays in both SDCs but no budget in the configuration. The
configuration now gives them the budgets of the SDCs (0.47 ns in functional mode,
2 ns of the 10 ns shift clock), and ``signoff run --only sdc`` passes on the layout
rebuilt from the same scripts.

``ir`` failed on both rails::

   fail drop/VDD: 4.4803 % (at most 3), 31.4 mV at u_in_mem0.macro.u_macro (6.34, 98.784)
   fail drop/VSS: 5.4004 % (at most 3), 37.8 mV at u_out_mem0.macro.u_macro (170.23, 98.4)

In the middle of the die the drop is 3 to 5 mV; it gathers in the top and bottom
rows and at the corner SRAMs, up to 18 mV in the rows and 31 mV at ``u_in_mem0``.
Those regions are fed from the M8 straps through M7 straps 21.6 um apart. A first
attempt halved the M7 and M8 pitch, and a second halved the M8 pitch alone. In both,
global routing left one overflow (in the second, one track on one M2 gcell edge, so
the placement moved rather than M7 filling), and the flow stopped before detailed
routing, as it must. The grid was put back, and the failure stands in
``signoff/pending`` with its figures. No IR result of either attempt exists, so
neither is judged.

The run wrote the first ``runs/signoff.csv``, against which later runs are compared.

Repeat from a clean checkout
----------------------------

``make signoff`` on a clean clone of commit ``68f699c``, with 7 threads, rebuilt
everything from synthesis to GDS, ran the own checks (schedule, four-state,
floorplan and chains, SLVT, register file at SS and FF, scan shift through all
eight chains with the broken-chain case caught, clock report) and then the whole
sign-off, in 29 minutes. The verdict was SIGNOFF OPEN: 28 checks passed, and the
only failure, ``ir``, is the one on the pending list, with the same figures. The
``record`` check found every main figure within 2% of ``runs/signoff.csv``.

Third attempt at the static drop
--------------------------------

The current maps of the first run (``ir/VDD.current.csv``) put the largest segment
drops on M6, up to 20 mV across the 6.3 um from an SRAM's M5 straps to the nearest
core M7 strap (2.4 mA on a 0.288 um strap), and up to 8.5 mV on M7; M1, M2 and M8
stayed below 3 mV a segment. The grid of commit ``77c0938`` therefore lays 0.544 um
M7 straps at a 2.7 um pitch over every SRAM, joined to the M6 straps below and the
M8 straps above, so each SRAM's current goes up where it is drawn. Global and
detailed routing stayed clean (0 overflow, 0 violations), and the flow's extracted
timing was +12.5 ps setup at SS and +2.8 ps hold at FF.

``signoff run --only power,ir`` on that layout:

===========  ============================  ============================
Rail         First run                     M7 straps over the SRAMs
===========  ============================  ============================
VDD          4.48%, 31.4 mV (u_in_mem0)    2.65%, 18.5 mV (u_in_mem1)
VSS          5.40%, 37.8 mV (u_out_mem0)   2.29%, 16.0 mV (u_out_mem0)
Power        91.7 mW                       91.8 mW
===========  ============================  ============================

Both rails now meet 3%, so the pending rows were removed. The whole sign-off has
not yet been repeated on this grid, and its figures (setup slack above all) will
move against ``runs/signoff.csv``, which the next whole run must record again.
