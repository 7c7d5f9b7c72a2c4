Runs
====

One row per run that reached a layout stage, newest last. Times in ps at SS with
ideal clocks before the clock tree; area in um2 of placed cells and macros. A
record of each run that decided something stands beside this table.

==========  =======================  ==============  =====  =====  =====  ========  ===  ======  ==================================
Date        Run                      Stage reached   WNS    TNS    Hold   Overflow  DRC  Area    Record
==========  =======================  ==============  =====  =====  =====  ========  ===  ======  ==================================
2026-12-19  first placement          global place    -35.8  -84.8  +20.1  n/a       n/a  11,057  ``2026-12-19-first-placement.rst``
2026-12-19  first placement          detailed place  +14.0  0.0    +35.1  n/a       n/a  11,052  ``2026-12-19-first-placement.rst``
2026-12-20  first route              clock tree      +18.2  0.0    +5.6   n/a       n/a  11,190  ``2026-12-20-first-route.rst``
2026-12-20  first route              global route    +16.4  0.0    +6.9   0         n/a  11,291  ``2026-12-20-first-route.rst``
2026-12-20  first route              detailed route  +22.3  0.0    +6.7   0         0    11,291  ``2026-12-20-first-route.rst``
2026-12-20  M7 over SRAMs            detailed route  +12.5  0.0    +2.8   0         0    n/a     ``2026-12-20-first-signoff.rst``
2026-12-20  tones, density 0.62      global route    +9.3   0.0    +5.6   157       n/a  11,441  ``2026-12-20-review-fixes.rst``
2026-12-20  tones, density 0.56      global place    +11.9  0.0    +20.5  n/a       n/a  11,057  ``2026-12-20-review-fixes.rst``
2026-12-20  tones, density 0.56      clock tree      +17.8  0.0    +4.9   n/a       n/a  11,329  ``2026-12-20-review-fixes.rst``
2026-12-20  tones, density 0.56      global route    +10.6  0.0    +5.1   1         n/a  11,448  ``2026-12-20-review-fixes.rst``
2026-12-20  tones, density 0.56      detailed route  +14.6  0.0    +3.2   1         0    11,448  ``2026-12-20-review-fixes.rst``
2026-12-20  ECO, default repair      ECO             +14.9  0.0    +11.5  1         0    11,510  ``2026-12-20-eco-hold.rst``
2026-12-20  ECO, missed ends only    ECO             +14.6  0.0    +9.0   1         0    11,453  ``2026-12-20-eco-hold.rst``
2026-12-20  release 1.0, clean       ECO             +14.6  0.0    +9.0   1         0    11,453  ``2026-12-20-release-1.0.rst``
2026-12-20  1.1 gates ICGx4_R        ECO             +23.5  0.0    +9.2   1         0    n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 gates ICGx8DC_L      ECO             +16.1  0.0    +9.0   1         0    n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 effort max           global route    +9.7   0.0    +5.7   9         n/a  n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 effort max, 10 trk   ECO             +14.0  0.0    +9.1   9         0    n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 two-state netlist    ECO             +13.8  0.0    +9.1   2         0    n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 branch a macro       ECO             +14.5  0.0    +6.7   1         0    n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 branch at x16        ECO             +22.2  0.0    +9.1   4         0    n/a     ``2026-12-20-release-1.1.rst``
2026-12-20  1.1 scan enable split    ECO             +25.1  0.0    +9.1   4         0    10,933  ``2026-12-20-release-1.1.rst``
2026-12-20  release 1.1, clean       ECO             +25.1  0.0    +9.1   4         0    10,933  ``2026-12-20-release-1.1.rst``
2026-12-20  release 1.1 release run  ECO             +25.1  0.0    +9.1   4         0    10,933  ``2026-12-20-release-1.1.rst``
2026-12-20  1.2 ECO, copied sizes    functional ECO  +25.1  0.0    +9.1   n/a       0    10,939  ``2026-12-20-release-1.2.rst``
2026-12-20  1.2 ECO, new nets fixed  functional ECO  +25.1  0.0    +9.1   n/a       0    10,939  ``2026-12-20-release-1.2.rst``
2026-12-20  release 1.2 release run  functional ECO  +25.1  0.0    +9.1   n/a       0    10,939  ``2026-12-20-release-1.2.rst``
2026-12-20  1.3 no cap, own pins     global route    +8.0   0.0    +6.0   8         n/a  11,006  ``2026-12-20-release-1.3.rst``
2026-12-20  1.3 crossbar, 1.2 pins   global route    +7.9   0.0    +5.5   7         n/a  10,835  ``2026-12-20-release-1.3.rst``
2026-12-20  1.3 no cap, 1.2 pins     global route    +18.8  0.0    +5.8   3         n/a  10,938  ``2026-12-20-release-1.3.rst``
2026-12-20  1.3 corner caps          global route    +13.7  0.0    +5.3   0         n/a  10,894  ``2026-12-20-release-1.3.rst``
2026-12-20  1.3 open spare inputs    ECO             +13.5  0.0    +9.1   0         0    10,818  ``2026-12-20-release-1.3.rst``
2026-12-20  1.3 corner caps          global route    +12.0  0.0    +5.3   0         n/a  10,872  ``2026-12-20-release-1.3.rst``
2026-12-20  release 1.3              ECO             +17.8  0.0    +9.1   0         0    10,794  ``2026-12-20-release-1.3.rst``
2026-12-20  release 1.3 release run  ECO             +17.8  0.0    +9.1   0         0    10,794  ``2026-12-20-release-1.3.rst``
2026-12-20  1.4 head test, at once   metal-only ECO  -259   n/a    +9.1   0         0    10,794  ``2026-12-20-release-1.4.rst``
2026-12-20  1.4 head test, reg.      metal-only ECO  -350   n/a    +9.1   0         0    10,794  ``2026-12-20-release-1.4.rst``
2026-12-20  release 1.4              metal-only ECO  +17.8  0.0    +9.1   0         0    10,794  ``2026-12-20-release-1.4.rst``
2026-12-20  release 1.4 release run  metal-only ECO  +17.8  0.0    +9.1   0         0    10,794  ``2026-12-20-release-1.4.rst``
2026-12-20  1.5 1g2, built for 833   global route    -0.2   -0.2   +5.0   2         n/a  11,144  ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, qrd's netlist   global route    +10.0  0.0    +5.8   0         n/a  11,082  ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, first grade     global route    +7.3   0.0    +5.6   4         n/a  n/a     ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, density 0.50    global route    +6.4   0.0    +5.2   19        n/a  11,223  ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, wire price 0.5  global route    +1.8   0.0    +6.9   0         n/a  11,436  ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, gate tree       ECO             +5.2   0.0    +9.1   0         0    n/a     ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 qrd, 8-bit masks     global route    +10.2  0.0    +6.0   11        n/a  n/a     ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, 8-bit masks     global route    -2.1   -2.1   +5.3   2         n/a  n/a     ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, 16-bit masks    global route    +6.7   0.0    +5.3   1         n/a  n/a     ``2026-12-20-speed-grade.rst``
2026-12-20  1.5 1g2, incremental     ECO             +7.5   0.0    +9.0   0         0    n/a     ``2026-12-20-speed-grade.rst``
2026-12-20  release 1.5 qrd          ECO             +20.9  0.0    +9.1   0         0    10,932  ``2026-12-20-release-1.5.rst``
2026-12-20  release 1.5 qrd_1g2      ECO             +11.1  0.0    +9.0   0         0    11,345  ``2026-12-20-release-1.5.rst``
2026-12-21  compact, sites, 0.56     detailed route  +17.4  0.0    +5.8   0         658  n/a     ``2026-12-21-compact.rst``
2026-12-21  compact, sites, 0.60     global route    +17.0  0.0    +5.6   0         n/a  10,918  ``2026-12-21-compact.rst``
2026-12-21  compact, sites, 0.54     global route    +11.5  0.0    +5.9   0         n/a  10,925  ``2026-12-21-compact.rst``
2026-12-21  compact, tracks, 0.56    ECO             +20.0  0.0    +9.0   0         0    n/a     ``2026-12-21-compact.rst``
2026-12-21  compact, tracks, 0.54    ECO             +25.6  0.0    +9.1   0         0    10,939  ``2026-12-21-compact.rst``
2026-12-21  release 1.6 qrd_compact  ECO             +24.8  0.0    +9.0   0         0    10,938  ``2026-12-21-compact.rst``
2026-12-21  1.7 1g2 1, net, 12       ECO             +8.4   0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 2, flops, 14     ECO             +17.0  0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 3, cluster 20    clock tree      n/a    n/a    n/a    n/a       n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 4, cluster 30    detailed route  +8.9   0.0    +5.3   0         1    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 5, skew 20       global route    +9.0   0.0    n/a    4         n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 6, tree repair   global route    +10.0  0.0    +5.0   1         n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 7, load sizing   clock tree      n/a    n/a    n/a    n/a       n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 8, release       ECO             +8.9   0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 9, detours x2    global route    +10.2  0.0    n/a    1         n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 10, leaf only    clock tree      n/a    n/a    n/a    n/a       n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 11, window 14    ECO             +8.8   0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 qrd, release         ECO             +22.1  0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 12, matched 12   clock tree      n/a    n/a    n/a    n/a       n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 13, matched 14   global route    +9.3   0.0    n/a    2         n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 compact, window 12   clock tree      n/a    n/a    n/a    n/a       n/a  n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 compact, release     ECO             +20.6  0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.7 1g2 14, clock ECO    ECO             +8.9   0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  release 1.7 release run  ECO             +22.1  0.0    +9.1   0         0    n/a     ``2026-12-21-clock-gates.rst``
2026-12-21  1.8 top 1g2, clk south   top detail rte  n/a    n/a    -9.6   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  1.8 top 1g2, clk midway  top detail rte  n/a    n/a    -1.9   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  1.8 top 1g2, SLVT tree   top detail rte  n/a    n/a    -2.7   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  1.8 top qrd              top detail rte  n/a    n/a    +5.9   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  1.8 top compact          top detail rte  n/a    n/a    +0.7   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  1.8 1g2, scan_in +12 ps  ECO             +8.9   0.0    +9.1   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  1.8 top 1g2, new base    top detail rte  n/a    n/a    +11.5  0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-21  release 1.8 release run  ECO             +22.1  0.0    +9.1   0         0    n/a     ``2026-12-21-flat-top.rst``
2026-12-22  checks, release run      ECO             +22.1  0.0    +9.1   0         0    n/a     ``2026-12-22-checks.rst``
==========  =======================  ==============  =====  =====  =====  ========  ===  ======  ==================================

Hold is the worst of SS and FF once the clock tree exists. The release 1.1 rows
that stop at the ECO were judged there by the clock report and, for the gated
layouts, by partial sign-off runs; their area was not kept. Overflow and DRC have no
figure before global and detailed routing; the DRC count is the router's. An
overflow of 1 at density 0.56 is one track over the pin-access reserve on an edge
with free tracks. The ECO rows are timed on extracted wires, and their area adds the
ECO's cells to that of detailed routing. The functional ECO rows run from release
1.1's final database; their global routing is incremental and reports no overflow,
and their area adds the patch's 5.9 um2 to release 1.1's. The release 1.3 rows stop on any
overflow; the trials between them are in their record. The metal-only ECO rows route the changed nets alone on
release 1.3's final database and keep its area; their timing is the ECO's timing stage on extracted wires, and the
first two trials stopped there.
The release 1.5 rows are timed at each grade's own period, 940 ps for ``qrd`` and 833 ps for ``qrd_1g2`` (``1g2``);
their WNS comes from the flow's own timing at the stage, and sign-off's figures are in the run records.
The ``qrd_compact`` rows place the macros on the site grid (``sites``) or with their pin edges on M5 tracks
(``tracks``) at the given density; the first stopped at detailed routing with 658 router violations at the output
memories' pins, and its WNS and hold are those of global routing. The last row also starts the M8 straps 1.84 um
into the core.
The release 1.7 rows change the clock stage only and judge the memory clock gates' branches (``1g2`` is ``qrd_1g2``,
numbered as in the record). The rows that stopped at the clock tree found no branch for a memory, trial 4 was
stopped in detailed routing with one violation left, and hold there is at FF. Trial 14 adds the post-route clock ECO
to trial 8 and is ``qrd_1g2``'s release layout.
The release 1.8 rows are the trial top ``qrd_quad`` of four instances (``top detail rte``: the top's own nets routed
in detail, with overflow and router violations of the top alone); their hold column is the worst port hold of the
flat run at FF (of any group, on any carrier). ``1.8 1g2, scan_in +12 ps`` is ``qrd_1g2``'s new base, whose ECO gives
the chains' inputs 12 ps more hold.
The 2026-12-22 row is the release run of the changed register-file and SLVT checks, which rebuilt release 1.8's
layouts byte for byte (``qrd``'s figures, as in the row above it).
