Goosander-QRD integration
=========================

``qrd`` is a hard block in ASAP7 with one clock, one synchronous reset, an input
and an output AXI4-Stream port and eight scan chains. The modem places four
instances of it, one for each component carrier. Every instance has its own
streams, clock pin, reset and scan ports, so this guide describes one instance,
and you repeat its placement, supply, clock and test connections for the other
three.

This guide is for release 1.4, release 1.3's layout with a change in the metal and
via layers alone: a configuration beat whose ``sqrt_alpha`` is zero or negative is
dropped and counted (Release 1.4 below). Release 1.3 is a new base with release
1.2's function, the trailer's ``first_of_burst`` bit included, laid out anew in the
same outline with 45 islands of spare cells (Release 1.3 below). The figures come
from the whole sign-off run of the release 1.4 layout (level ``qrd_eco2``) with
``--record``, recorded in ``runs/2026-12-20-release-1.4.rst``, and from the own checks
run on the same layout; where the ECO cannot change a figure, the release 1.3 run is
named. Each table names its source. The outline and straps follow from
``flow/settings.tcl``, ``flow/floorplan.tcl`` and ``flow/power_grid.tcl`` and are the
same as in release 1.0, and the pins stand where release 1.2 has them
(``flow/pins.tcl``). The eight
memories are the kit's ``fakeregfile`` abstract models, which have a typical timing
view only and no layout. Their power is what their Liberty charges on the
workload, mostly on the edges of their clock pins, plus 2 mW each that the
specification adds for the cell array that the model leaves out; it is not 2 mW
a memory. Every figure that rests on them is marked as an estimate.

Views
-----

No GDS, netlist or SPEF is committed. ``make eco2-checks`` builds release 1.3 into
``build/flow/``, applies the release 1.4 ECO to it in ``build/eco2/`` and writes the
release 1.4 views into ``build/eco2/views/``, with ``make check-views check-abstract``
run on them. ``make handoff`` alone writes release 1.3's views into
``build/flow/views/``. The abstract has release 1.2's outline, pins, pin order and
supply pins, so it drops into your top in place of release 1.2's; only its
obstructions may differ.

====================  ===========================================================
Command               Result
====================  ===========================================================
``make handoff``      builds the routed layout where needed and writes the views
``make check-views``  checks the written views
``make signoff``      builds everything from a clean checkout to the GDS and runs
                      the whole sign-off with the project's own checks
====================  ===========================================================

===================================  =======================================================
File                                 Contents
===================================  =======================================================
``qrd.gds``                          layout, with the memories as empty cells
``qrd.lef``                          abstract with the outline, signal and supply pins, and
                                     obstructions over the die on M1 to M7
``qrd.v``                            routed netlist with scan chains and clock tree
``qrd_SS.lib``, ``qrd_FF.lib``       timing models at the slow and fast corners
``qrd_SS.spef``, ``qrd_FF.spef``     extracted parasitics at both corners
``qrd_func.sdc``, ``qrd_shift.sdc``  constraints of both modes, without the driving cells of
                                     the ports
===================================  =======================================================

The GDS holds each memory as an empty cell named after its master
(``fakeregfile_64x64`` or ``fakeregfile_128x64``), because the kit has no layout
for them. Your GDS merge must supply their layouts. For gate-level simulation the
memory models are in ``sim/``. Scan stitching writes the order of every chain to
``build/flow/scan_chains.txt``, which your test tool can read beside ``qrd.v``.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. Its outline is
frozen with the RTL, and the floorplan stops rather than change it. The die is a
whole number of ASAP7 sites and rows, so it can sit on your row grid.

====  ============================  =================================  ============
Area  Size (um)                     Corners (um)                       Sites x rows
====  ============================  =================================  ============
Die   176.58 x 117.72 (20,787 um2)  (0, 0) and (176.58, 117.72)        3,270 x 436
Core  172.26 x 113.40 (19,534 um2)  (2.16, 2.16) and (174.42, 115.56)  3,190 x 420
====  ============================  =================================  ============

Every signal pin lies on the die edge, in one of three windows. The west window
lies between the two input memories and the east window between the two output
memories, each 1.08 um clear of them. The south window is 12 um wide and centred on
the core. The exact pin positions are in ``qrd.lef`` and are release 1.2's, which
``flow/pins.tcl`` fixes and ``make check-abstract`` compares shape by shape.

==================================================  =============  ======  =====================
Pins                                                Edge           Layer   Window (um)
==================================================  =============  ======  =====================
``s_axis_*`` (68 pins)                              west           M4      y from 36.84 to 80.76
``m_axis_*`` (68 pins)                              east           M4      y from 36.84 to 80.76
``core_clk``, ``core_rst_n``, ``scan_*`` (19 pins)  south          M5      x from 82.29 to 94.29
``VDD``, ``VSS``                                    over the core  M8, M9  as in Supply
==================================================  =============  ======  =====================

Place every instance unmirrored (R0), because the strap positions and pin edges
in this guide hold for that orientation only. The block routes signals on M2 to
M7 over the whole die and keeps M8 and M9 for its straps, so route no top-level
signal across it. Keep a routing channel free in front of the three pin windows,
on M4 at the west and east edges and on M5 at the south edge. The 2.16 um ring
between the die edge and the core holds only the pins and their wires, so your
cells can stand up to the die edge elsewhere.

Supply
------

The supply pins of the block are its M8 and M9 straps. Both layers carry
straps 1.6 um wide at a pitch of 21.6 um for each net, with VSS and VDD
alternating 10.8 um apart. The M9 straps run north to south across the core and
the M8 straps east to west.

=====  ==========  ===  ==============================  =====================
Layer  Direction   Net  Centre lines (um)               Extent (um)
=====  ==========  ===  ==============================  =====================
M9     vertical    VSS  x = 6.16 + 21.6 k, k = 0 to 7   y from 2.15 to 115.57
M9     vertical    VDD  x = 16.96 + 21.6 k, k = 0 to 7  y from 2.15 to 115.57
M8     horizontal  VSS  y = 6.16 + 21.6 k, k = 0 to 5   x from 2.16 to 174.42
M8     horizontal  VDD  y = 16.96 + 21.6 k, k = 0 to 4  x from 2.16 to 174.42
=====  ==========  ===  ==============================  =====================

Your M9 straps must run over the block on these centre lines, on the same net and
at least as wide, and your M8 straps may do the same. The straps of the block
stop 2.16 um inside the die edge, so a strap of yours that ends at the edge does
not connect. With your straps at the same 21.6 um pitch, the four instances share
one grid when their origins differ by whole multiples of 21.6 um in x and in y.

The static drop limit of 3% for each rail covers the whole supply path, so the
drop of your grid up to the M9 straps and the drop inside the block add.
The specification shares that limit: the block takes at most 2.0% on each rail,
and your grid has at least 1.0%. Sign-off judges the block's share as a goal.
Sign-off fed each net at those M9 straps and measured the drop below them at
0.7 V.

====  ==================================  ==================  ======================================
Rail  Drop in the block (estimate)        Left for your grid  Run
====  ==================================  ==================  ======================================
VDD   1.28% (8.9 mV) at ``u_col_mem0``    1.72% (12.1 mV)     2026-12-20-release-1.4, sign-off ``ir``
VSS   1.23% (8.6 mV) near ``u_col_mem0``  1.77% (12.4 mV)     2026-12-20-release-1.4, sign-off ``ir``
====  ==================================  ==================  ======================================

The block draws 58.1 mW at TT on the workload, about 83 mA at 0.7 V, so the four
instances draw about 232 mW and 332 mA. Sign-off's power groups add up to the
total; leakage (1.14 mW) is counted within them.

=============================  =========  ===========================================================
Group                          mW         Notes
=============================  =========  ===========================================================
Memories                       29.86      Liberty on the workload 13.86, plus 2 mW each specified for
                                          the cell array
Flip-flops                     10.46      the 90 spare flip-flops about 0.19 of it (``make
                                          spare-report``)
Logic                          14.07
Clock tree                     3.69
Total                          58.08      release 1.3: 58.07, release 1.2: 58.11, release 1.0: 93.38
=============================  =========  ===========================================================

The 16 memory clock gates draw 0.10 mW between them. The memories' share rests on
their Liberty and on the specified 2 mW, so the power and the drop are estimates. The drop is highest at the north column
memories, the most used, and at the cells around them.

Clock
-----

``core_clk`` is the only clock, with a period of 940 ps (1.064 GHz) in functional
mode and 10 ns in shift. A buffered tree inside the block reaches every
flip-flop, and each memory clock pin has its own clock gate, fed one level above
the leaves and placed beside the pin. Treat
the ``core_clk`` pin of each instance as a sink that must see the clock earlier
than your registers by the block's mean insertion delay at that corner. The
registers inside are then clocked with yours, and the port budgets below apply
as they stand.

======  ===================  ====================  =========  =======  ===========
Corner  Mean, sharp edge     Mean, ``BUFx4`` pin   Range      Skew     Memories
======  ===================  ====================  =========  =======  ===========
SS      185.3 ps             206.2 ps              195 - 220  25.3 ps  199 - 213
FF      110.3 ps             118.9 ps              108 - 130  22.1 ps  117 - 128
======  ===================  ====================  =========  =======  ===========

The insertion delay counts from the ``core_clk`` pin to the flip-flops' clock
pins. With a sharp edge at the pin it is the figure that ``make handoff`` prints
and that the Liberty views hold. With the pin driven by a ``BUFx4_ASAP7_75t_R``,
as the block was timed, the slower edge adds about 21 ps at SS and 9 ps at FF,
and the other columns are measured that way by ``make check-clock``. Each of the 16
memory clock pins has its own clock gate (``ICGx8DC_ASAP7_75t_L``, in the wrapper
``qrd_sram_1r1w``), placed beside the pin and fed from a net one level above the
leaves. The gate opens only in cycles in which the memory reads or writes, and is
held open in reset and in scan shift. The memory pins are reached from 7 ps before
to 7 ps after the flip-flops' mean at SS and from 2 ps before to 9 ps after it at
FF, which the clock report lists pin by pin. The figures come from the layout of
2026-12-20-release-1.3, whose clock tree release 1.4 keeps unchanged (sign-off
``frozen``). On the release 1.4 layout the sign-off ``clocks`` check measured 23.9 ps
of clock skew and 12.5 ps of port-register skew at SS, against 47 ps allowed. The 90
spare flip-flops hang on the ordinary leaves of the tree.

Port timing
-----------

Each budget is the time that your side of a port path may take, as given in
``constraints/func.sdc`` and ``signoff/qrd.limits.toml``. Note that it counts
from the mean clock arrival at the block's registers and not from the
``core_clk`` pin, so the insertion delay of the block's tree costs you nothing
(DR-10 in ``design_review.rst``). The registers at the ports sit on the balanced
tree.

==================================================  ===  =========  ========  =========
Ports                                               Dir  Max (ps)   Min (ps)  Load (fF)
==================================================  ===  =========  ========  =========
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``  in   420        0
``s_axis_tready``                                   out  420        0         4
``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``  out  610        0         10
``m_axis_tready``                                   in   610        0
``core_rst_n``, ``scan_en``                         in   470        0
``scan_in``                                         in   470, 2000  0
``scan_out``                                        out  470, 2000  0         4
==================================================  ===  =========  ========  =========

The scan ports have 470 ps in functional mode and 2,000 ps of the 10 ns clock in
shift. The stream and reset budgets are the same in both modes. Inside the block
this leaves 520 ps for the input stream, 470 ps for reset and 330 ps for the
output stream, because every input drives a flip-flop through at most one gate
and every output comes from a flip-flop. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving each input, so drive every input with that cell or
a stronger one. The constraints use 28 ps of setup and 10 ps of hold
uncertainty, a 5% derate, and 10% on the memories, whose timing view is typical
only.

A register of yours that is clocked later than the block's mean arrival loses the
difference on paths into the block and gains it on paths out of it, and hold
moves the other way. With minimum delays of 0 ps, an input may change no earlier
than that mean arrival, and an output may change as early as it.

=================  ======  ========  ===========================================
Check              Corner  Slack     Run
=================  ======  ========  ===========================================
Setup, functional  SS      +22.8 ps  2026-12-20-release-1.4, sign-off ``slack``
Setup, shift       SS      +7.73 ns  2026-12-20-release-1.4, sign-off ``slack``
Hold, both modes   FF      +8.8 ps   2026-12-20-release-1.4, sign-off ``slack``
=================  ======  ========  ===========================================

Hold margin
~~~~~~~~~~~

A block timed inside a flat top has been seen to read hold 4 to 6 ps worse than
when it is timed alone, so the block must keep at least +6 ps of hold slack at
FF, after the 10 ps hold uncertainty. The layout's ECO stage repairs hold to
9 ps on the extracted wires, and sign-off measured +8.8 ps at FF in both modes
(2026-12-20-release-1.3, and unchanged in 2026-12-20-release-1.4, whose metal-only
change is checked against 6 ps and not repaired). The shortest paths inside the block are such scan hops, where the skew
between two neighbouring leaves of the tree counts in full. If you time the
instances flat, the block leaves you at least 2 ps beyond the 6 ps seen
elsewhere, and you should still check hold at FF on the paths inside them.

Reset
-----

``core_rst_n`` is synchronous and active low, sampled at the rising edge of
``core_clk``. The block registers it once, and the flip-flops of
``s_axis_tready`` and ``m_axis_tvalid`` also take it directly. The block has no
synchronizer, so you must drive ``core_rst_n`` from a register on ``core_clk``
within the 470 ps budget, and keep the clock running while reset is asserted.
Every clock gate inside is open during reset.

After the first edge at which ``core_rst_n`` is high, ``s_axis_tready`` rises
within two cycles. A beat that your source presents in the first cycle after
reset is held there, as AXI4-Stream requires, and is accepted when
``s_axis_tready`` rises. ``m_axis_tready`` may already be high in that cycle,
and ``m_axis_tvalid`` stays low until a new packet is ready. Tones that arrive
before the first configuration beat are decomposed at once with ``sqrt_alpha``
1.0 and ``tone_count`` 0. What reset discards, and how a transfer at the first
reset edge ends, is given in ``interface.rst``.

Streams
-------

``s_axis_*`` connects to the channel estimator of the carrier and ``m_axis_*`` to
its detector. The handshakes, packet formats, throughput, latency and malformed
input are specified in ``interface.rst``, which is complete for both streams.

Scan
----

Every flip-flop is an ``SDFH`` scan flip-flop in one of eight chains, each from
``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by place and hold 884 or
885 flip-flops each, the 90 spare flip-flops among them (ten a chain, twenty in
chain 3).

==========  ==========  ==================  =======================
Chain       Flip-flops  Inverts end to end  Run
==========  ==========  ==================  =======================
0, 2, 5     884 each    no                  2026-12-20-release-1.3
1, 3, 4, 6  885 each    yes                 2026-12-20-release-1.3
7           885         yes                 2026-12-20-release-1.3
==========  ==========  ==================  =======================

You shift with ``scan_en`` high and ``core_clk`` at 100 MHz (10 ns), one
flip-flop a cycle, so a full load takes 885 cycles. Clock gates take ``scan_en``
on their test enable, so every gated flip-flop shifts. The ``SDFH`` cell has
only an inverted output, and each flip-flop passes that output to the next scan
input. The data is therefore inverted at every flip-flop of a chain, and a chain
of odd length inverts from ``scan_in`` to ``scan_out``. The shift simulation of
the final netlist (``make check-scan-shift``) passed through all eight chains on
the layout of 2026-12-20-release-1.3 and again on that of release 1.4, whose three
used spare flip-flops keep their places in the chains.

You can bring all 32 chains of the four instances to the tester, or join
``scan_out[k]`` of one instance to ``scan_in[k]`` of the next, which gives chains of
3,536 or 3,540 flip-flops. A joined connection is timed at
the top in shift mode with 2,000 ps on each side, and its hold is met only if
the two instances are clocked together within the driving instance's
clock-to-output delay.

In functional mode you hold ``scan_en`` low, and ``scan_out`` has no defined
value. ``scan_en`` is timed there like reset, with 470 ps, so your scan-enable
network must meet that budget at every instance.

Release 1.4
-----------

A configuration beat whose ``sqrt_alpha`` is zero or has bit 15 set is dropped
whole and counted in the trailer's dropped-packet count (``interface.rst``). It waits
for room in the configuration FIFO like a kept beat, and its count may reach the
next trailer one cycle later than a dropped packet's would. Every other packet
behaves as in release 1.3.

The change uses 25 spare gates and three spare flip-flops in five islands west of the
input buffer, and the metal and via layers M2 to M5 and V1 to V4 alone. No cell is
added, removed, moved or resized, and the outline, pins, pin order, supply pins,
clock tree and scan chains are release 1.3's. The abstract is therefore release
1.3's, and the timing models differ only by what 62 rerouted nets change.

=====================================  ===============  ===============
Figure                                 Release 1.3      Release 1.4
=====================================  ===============  ===============
Setup at SS, functional                +22.8 ps         +22.8 ps
Hold at FF, both modes                 +8.8 ps          +8.8 ps
Power on the workload, TT              58.07 mW         58.08 mW
Static drop, VDD and VSS               1.28%, 1.23%     1.28%, 1.23%
Masks changed from release 1.3         -                M2 to M5, V1 to V4
Views against the layout               within 1.1 ps    within 1.1 ps
=====================================  ===============  ===============

Release 1.3
-----------

Trailer bit 10 is ``first_of_burst`` (``interface.rst``): the first tone after
reset, after a configuration beat and after each end-of-burst tone carries it.
Release 1.1 drives the bit to zero, and release 1.2 added it as a functional ECO.
Release 1.3 is a new layout of the same function in the same outline, with the
same pins, pin order and supply pins, so its abstract replaces release 1.2's in
place. Its views are all new: the cells, wires, clock tree, chains and timing
models differ from release 1.2's, and the figures above are release 1.3's.

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
Setup at SS, functional                +31.4 ps         +22.8 ps
Hold at FF, both modes                 +8.5 ps          +8.8 ps
Power on the workload, TT              58.11 mW         58.07 mW
Static drop, VDD and VSS               1.29%, 1.18%     1.28%, 1.23%
Mean clock insertion at SS, BUFx4 pin  224.8 ps         206.2 ps
Scan chains                            872 to 880       884 to 885
=====================================  ===============  ===============

Spare cells
~~~~~~~~~~~

The core holds 45 islands of spare cells, so that a later change to the block can
be made in the metal layers alone. Every island has the same 13 cells: two scan
flip-flops on the ungated clock and in the chains with their data input tied low,
two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1`` and an ``OAI22x1``,
all LVT, one SLVT ``BUFx4f`` strong enough for a pair of memory pins, and a tie-low
and a tie-high cell that hold every spare input, so no spare output toggles.
Every standard cell lies within 15.6 um of an island. The 585 spare cells take
74.8 um2 (0.71% of the placed area), leak 1.7 uW at TT, and the flip-flops draw
about 0.19 mW of clock power (``make spare-report``). A fix that uses a spare
flip-flop leaves it in its chain: only its data input and the loads of its output
change, so the tree and the chains stay as they are.

.. include:: spares.rst
