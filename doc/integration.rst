Goosander-QRD integration
=========================

``qrd`` is a hard block in ASAP7 with one clock, one synchronous reset, an input
and an output AXI4-Stream port and eight scan chains. The modem places four
instances of it, one for each component carrier. Every instance has its own
streams, clock pin, reset and scan ports, so this guide describes one instance,
and you repeat its placement, supply, clock and test connections for the other
three.

This guide is for release 1.8, which comes in three levels from one RTL. ``qrd``
and ``qrd_1g2`` are two speed grades in one outline with the same pins, and run
``core_clk`` at 940 ps and 833 ps (1.2 GHz). ``qrd_compact`` is ``qrd`` in a
smaller outline, with ``qrd``'s netlist, constraints and goals. ``qrd`` and
``qrd_compact`` ship release 1.7's layouts, and ``qrd_1g2`` ships release 1.8's
layout, whose post-route ECO gives the chains' inputs more hold (Release 1.8). The
figures come from the release run that rebuilt the three layouts byte for byte and
ran every sign-off check and the project's checks on them
(``runs/2026-12-22-checks.rst``). Where each level's whole sign-off with ``--record``
gives a figure too (``runs/2026-12-21-clock-gates.rst`` for ``qrd`` and
``qrd_compact``, ``runs/2026-12-21-flat-top.rst`` for ``qrd_1g2``), the two are equal.
Each table names its source as a run and a check, for example 2026-12-22-checks,
sign-off ``ir``.

The eight memories are the kit's ``fakeregfile`` abstract models, which have a
typical timing view only and no layout. Their power is what their Liberty charges
on the workload, mostly on the edges of their clock pins, plus 2 mW each that the
specification adds for the cell array that the model leaves out. Every figure that
rests on them is marked as an estimate.

Levels
------

The three levels share the function, the memories, the scan structure, the spare
rule, and the edge, layer and order along the edge of every signal pin. ``qrd``
and ``qrd_1g2`` also share the outline, the pin positions and the supply pins.
They differ in the period, the port budgets and the layout. The port budgets keep
their share of the period, because the channel estimator and the detector run on
the block's clock. ``qrd_compact`` has ``qrd``'s period, port budgets, synthesized
netlist, constraints and goals, and differs from ``qrd`` in the outline, the pin
positions, the M8 straps and the layout. The settings of each level stand in
``grades/LEVEL.tcl``, which the flow reads after ``flow/settings.tcl``, and
``specification.rst`` gives their reasons (Speed grades, Compact derivative).

===================================================  ======================  ==============================  ======================================  ================================
Figure                                               ``qrd``                 ``qrd_1g2``                     ``qrd_compact``                         Source
===================================================  ======================  ==============================  ======================================  ================================
Die                                                  176.58 x 117.72 um      176.58 x 117.72 um              172.53 x 115.02 um                      ``flow/settings.tcl``, level file
Die area                                             20,787 um2              20,787 um2                      19,844 um2                              ``flow/settings.tcl``, level file
Pin table in ``tests/cases/``                        release 1.2's           release 1.2's                   ``qrd_compact``'s                       ``make check-abstract``
``core_clk`` in ``func``                             940 ps (1.064 GHz)      833 ps (1.2 GHz)                940 ps (1.064 GHz)                      level file
``core_clk`` in ``shift``                            10 ns                   10 ns                           10 ns                                   level file
Input stream budget                                  420 ps                  372 ps                          420 ps                                  level file
Output stream budget                                 610 ps                  541 ps                          610 ps                                  level file
``core_rst_n``, ``scan_en``, scan ports in ``func``  470 ps                  417 ps                          470 ps                                  level file
Scan ports in ``shift``                              2,000 ps                2,000 ps                        2,000 ps                                level file
Power on the workload, TT (goal)                     58.37 mW (65 mW)        64.79 mW (73 mW)                58.15 mW (65 mW)                         sign-off ``power`` and ``goals``
Memory power on the workload, TT (goal)              29.83 mW (35 mW)        31.47 mW (39 mW)                29.84 mW (35 mW)                         sign-off ``power`` and ``goals``
View files                                           ``qrd.*``, ``qrd_*``    ``qrd_1g2.*``, ``qrd_1g2_*``    ``qrd_compact.*``, ``qrd_compact_*``    ``make handoff``
Liberty libraries                                    ``qrd_SS``, ``qrd_FF``  ``qrd_1g2_SS``, ``qrd_1g2_FF``  ``qrd_compact_SS``, ``qrd_compact_FF``  ``make handoff``
===================================================  ======================  ==============================  ======================================  ================================

The power figures come from 2026-12-22-checks, sign-off ``power`` and ``goals``.

The pin tables are ``tests/cases/release_1.2_abstract_pins.txt`` and
``tests/cases/qrd_compact_abstract_pins.txt``. The abstracts of ``qrd`` and
``qrd_1g2`` are equal. Both match release 1.2's table (2026-12-22-checks,
``make check-abstract``), and the two LEF files written from the delivered layouts
are identical. Either speed grade therefore drops into the same slot of your
floorplan, and only the timing views, the netlist, the GDS and the SPEF differ. The
clock insertion delay differs as well (Clock), so balance the tree at each slot for
the level that you place there.

``qrd_compact``'s abstract differs from the other two in its outline, its pin
positions and its M8 supply straps, so it cannot take their slot and needs a slot
of its own. Four instances of it take 79,378 um2 against 83,148 um2 for four of
``qrd`` or ``qrd_1g2``, which saves 3,770 um2.

Views
-----

No GDS, netlist or SPEF is committed. ``make handoff`` builds ``qrd``'s routed
layout in ``build/qrd/`` where needed and writes its views into
``build/qrd/views/``. ``make GRADE=qrd_1g2 handoff`` and
``make GRADE=qrd_compact handoff`` do the same for the other two levels in
``build/qrd_1g2/`` and ``build/qrd_compact/``, and write into their ``views/``
folders. ``LEVEL=`` may stand in place of ``GRADE=``. The checks below take
``GRADE=`` in the same way and work on ``qrd`` without it. ``make check-views``
allows 3 ps between a timing model and the block's port timing. The timing models
agree with the port timing within 1.1 ps (``qrd`` and ``qrd_compact``) and 0.7 ps
(``qrd_1g2``) at both corners in both modes (2026-12-22-checks, ``make
check-views``).

=====================================  ===========================================================
Command                                Result
=====================================  ===========================================================
``make handoff``                       builds ``qrd``'s routed layout where needed and writes its
                                       views
``make GRADE=qrd_1g2 handoff``         the same for ``qrd_1g2``
``make GRADE=qrd_compact handoff``     the same for ``qrd_compact``
``make check-views``                   checks the written abstract against the layout and the
                                       timing models against the block's port timing
``make check-abstract``                compares the abstract with its level's pin table
                                       (Outline and pins)
``make GRADE=LEVEL flat-top``          builds the trial top of four instances from the level's
                                       views and times it flat, with the views and against the
                                       level alone (``runs/2026-12-21-flat-top.rst``)
``make signoff``                       builds all three levels from a clean checkout to the GDS and
                                       runs the whole sign-off of each with the project's checks,
                                       the trial top's flat check and its bad copies
=====================================  ===========================================================

Each level writes the files below, where ``LEVEL`` is ``qrd``, ``qrd_1g2`` or
``qrd_compact``.

=========================================  =======================================================
File                                       Contents
=========================================  =======================================================
``LEVEL.gds``                              layout, referring to the memories without their layout
``LEVEL.lef``                              abstract with the outline, signal and supply pins, and
                                           obstructions over the die on M1 to M7
``LEVEL.v``                                routed netlist with scan chains and clock tree
``LEVEL_SS.lib``, ``LEVEL_FF.lib``         timing models at the slow and fast corners
``LEVEL_SS.spef``, ``LEVEL_FF.spef``       extracted parasitics at both corners
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``    constraints of both modes with the level's numbers,
                                           without the driving cells of the ports
=========================================  =======================================================

The files are named by level, but each of them holds the cell or module ``qrd``.
Your top instantiates ``qrd`` in every slot and takes the level from the files that
it reads. To place two levels in one top, you must rename the cell in the views of
one of them.

The GDS places each memory as a reference to its master (``fakeregfile_64x64`` or
``fakeregfile_128x64``) and holds no cell of that name, because the kit has no
layout for them. Your GDS merge must supply their layouts. For gate-level
simulation the memory models are in ``sim/``. Scan stitching writes the order of
every chain to ``build/LEVEL/scan_chains.txt``, which your test tool can read
beside the netlist of that level.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. ``qrd``'s
outline is frozen with the RTL and serves ``qrd_1g2`` too. ``qrd_compact``'s
outline follows from the specification's rule (a 3:2 die at 52% starting
utilization) for release 1.5's netlist. The floorplan stops rather than change
either. The die is a whole number of ASAP7 sites and rows, so it can sit on your
row grid.

========================  ====  ============================  =================================  ============
Level                     Area  Size (um)                     Corners (um)                       Sites x rows
========================  ====  ============================  =================================  ============
``qrd``, ``qrd_1g2``      Die   176.58 x 117.72 (20,787 um2)  (0, 0) and (176.58, 117.72)        3,270 x 436
``qrd``, ``qrd_1g2``      Core  172.26 x 113.40 (19,534 um2)  (2.16, 2.16) and (174.42, 115.56)  3,190 x 420
``qrd_compact``           Die   172.53 x 115.02 (19,844 um2)  (0, 0) and (172.53, 115.02)        3,195 x 426
``qrd_compact``           Core  168.21 x 110.70 (18,621 um2)  (2.16, 2.16) and (170.37, 112.86)  3,115 x 410
========================  ====  ============================  =================================  ============

In ``qrd`` and ``qrd_1g2`` every signal pin lies on the die edge, in one of three
windows. The west window lies between the two input memories and the east window
between the two output memories, each 1.08 um clear of them. The south window is
12 um wide and centred on the core. The exact pin positions are in the abstract and
are release 1.2's, which ``flow/pins.tcl`` fixes.

==================================================  =============  ======  =====================
Pins                                                Edge           Layer   Window (um)
==================================================  =============  ======  =====================
``s_axis_*`` (68 pins)                              west           M4      y from 36.84 to 80.76
``m_axis_*`` (68 pins)                              east           M4      y from 36.84 to 80.76
``core_clk``, ``core_rst_n``, ``scan_*`` (19 pins)  south          M5      x from 82.29 to 94.29
``VDD``, ``VSS``                                    over the core  M8, M9  as in Supply
==================================================  =============  ======  =====================

``qrd_compact`` keeps the edge, the layer and the order along the edge of every
signal pin, and the pitch within each stream, but its pins stand elsewhere. Its
stream windows lie between the memories of each edge, 1.08 um clear of them as in
``qrd``, from y = 36.84 to 78.07 um on both edges. Each stream stands in the middle
of its window, to the nearest M4 track. The clock, reset and scan pins keep their
offsets from the middle of the south edge (x = 86.265 um), to the nearest M5 track.
``flow/pins_qrd_compact.tcl`` fixes the positions, and the table gives the centres
of the first and the last pin of each group.

==================================================  =============  ======  =======================  =========================
Pins                                                Edge           Layer   Pin centres (um)         Clear of the window ends
==================================================  =============  ======  =======================  =========================
``s_axis_*`` (68 pins)                              west           M4      y from 51.276 to 63.564  14.4 um at each end
``m_axis_*`` (68 pins)                              east           M4      y from 44.268 to 70.572  7.4 um at each end
``core_clk``, ``core_rst_n``, ``scan_*`` (19 pins)  south          M5      x from 80.460 to 92.268
``VDD``, ``VSS``                                    over the core  M8, M9  as in Supply
==================================================  =============  ======  =======================  =========================

``make check-abstract`` compares the abstract of each level with that level's pin
table. For ``qrd`` and ``qrd_1g2`` it compares the outline, the 157 pins, their
order and the shape of every pin, supply pins included, with release 1.2's table.
For ``qrd_compact`` it compares the same with ``qrd_compact``'s own table, and
compares its 155 signal pins with release 1.2's table for their edge, layer,
direction and order along each edge. The obstructions are not compared. The check
passes on all three levels (2026-12-22-checks, ``make check-abstract``).

Place every instance unmirrored (R0), because the strap positions and pin edges
in this guide hold for that orientation only. The block routes signals on M2 to
M7 over the whole die and keeps M8 and M9 for its straps, so route no top-level
signal across it. Keep a routing channel free in front of the three pin groups,
on M4 at the west and east edges and on M5 at the south edge. The 2.16 um ring
between the die edge and the core holds only the pins and their wires, so your
cells can stand up to the die edge elsewhere.

Supply
------

The supply pins of the block are its M8 and M9 straps. In every level both layers
carry straps 1.6 um wide at a pitch of 21.6 um for each net, with VSS and VDD
alternating 10.8 um apart. The M9 straps run north to south across the core and
the M8 straps east to west. ``qrd`` and ``qrd_1g2`` have the same straps. In
``qrd_compact`` the M9 straps stand on ``qrd``'s lines and are shorter with its
core. Its M8 straps start 1.84 um into the core instead of 4.0 um, so their lines
lie 2.16 um lower than ``qrd``'s.

=======================  =====  ==========  ===  ==============================  =====================
Level                    Layer  Direction   Net  Centre lines (um)               Extent (um)
=======================  =====  ==========  ===  ==============================  =====================
``qrd``, ``qrd_1g2``     M9     vertical    VSS  x = 6.16 + 21.6 k, k = 0 to 7   y from 2.15 to 115.57
``qrd``, ``qrd_1g2``     M9     vertical    VDD  x = 16.96 + 21.6 k, k = 0 to 7  y from 2.15 to 115.57
``qrd``, ``qrd_1g2``     M8     horizontal  VSS  y = 6.16 + 21.6 k, k = 0 to 5   x from 2.16 to 174.42
``qrd``, ``qrd_1g2``     M8     horizontal  VDD  y = 16.96 + 21.6 k, k = 0 to 4  x from 2.16 to 174.42
``qrd_compact``          M9     vertical    VSS  x = 6.16 + 21.6 k, k = 0 to 7   y from 2.15 to 112.87
``qrd_compact``          M9     vertical    VDD  x = 16.96 + 21.6 k, k = 0 to 7  y from 2.15 to 112.87
``qrd_compact``          M8     horizontal  VSS  y = 4.00 + 21.6 k, k = 0 to 5   x from 2.16 to 170.37
``qrd_compact``          M8     horizontal  VDD  y = 14.80 + 21.6 k, k = 0 to 4  x from 2.16 to 170.37
=======================  =====  ==========  ===  ==============================  =====================

Your M9 straps must run over the block on these centre lines, on the same net and
at least as wide, and your M8 straps may do the same. The straps of the block
stop 2.16 um inside the die edge, so a strap of yours that ends at the edge does
not connect. With your straps at the same 21.6 um pitch, the four instances share
one grid when their origins differ by whole multiples of 21.6 um in x and in y.
The M9 lines are the same in all three levels, but the M8 lines of
``qrd_compact`` are not those of the other two. Instances of different levels
therefore share a grid only where your M8 straps over each instance follow that
level's lines.

The static drop limit of 3% for each rail covers the whole supply path, so the
drop of your grid up to the M9 straps and the drop inside the block add.
The specification shares that limit. The block takes at most 2.0% on each rail,
and your grid has at least 1.0%. Sign-off judges the block's share as a goal.
Sign-off fed each net at those M9 straps and measured the drop below them at
0.7 V.

===============  ====  =================================  ==================  ===============================
Level            Rail  Drop in the block (estimate)       Left for your grid  Run
===============  ====  =================================  ==================  ===============================
``qrd``          VDD   1.26% (8.81 mV) at ``u_col_mem0``  1.74% (12.2 mV)     2026-12-22-checks, sign-off
                                                                              ``ir``
``qrd``          VSS   1.15% (8.05 mV) at ``u_col_mem1``  1.85% (12.9 mV)     2026-12-22-checks, sign-off
                                                                              ``ir``
``qrd_1g2``      VDD   1.34% (9.36 mV) at ``u_col_mem0``  1.66% (11.6 mV)     2026-12-22-checks, sign-off
                                                                              ``ir``
``qrd_1g2``      VSS   1.28% (8.99 mV) at ``u_col_mem1``  1.72% (12.0 mV)     2026-12-22-checks, sign-off
                                                                              ``ir``
``qrd_compact``  VDD   1.27% (8.90 mV) at ``u_col_mem0``  1.73% (12.1 mV)     2026-12-22-checks, sign-off
                                                                              ``ir``
``qrd_compact``  VSS   1.11% (7.79 mV) at ``u_col_mem1``  1.89% (13.2 mV)     2026-12-22-checks, sign-off
                                                                              ``ir``
===============  ====  =================================  ==================  ===============================

``qrd`` draws 58.37 mW at TT on the workload, about 83 mA at 0.7 V, so four
instances draw about 233 mW and 334 mA. ``qrd_1g2`` draws 64.79 mW, about 93 mA,
and four instances about 259 mW and 370 mA. ``qrd_compact`` draws 58.15 mW, also
about 83 mA, and four instances about 233 mW and 332 mA. Sign-off's power groups
add up to the total, and leakage (1.15 mW, 1.21 mW and 1.14 mW) is counted within
them.

==========  =========  =============  ===============  ===========================================================
Group       ``qrd``    ``qrd_1g2``    ``qrd_compact``  Notes
==========  =========  =============  ===============  ===========================================================
Memories    29.83 mW   31.47 mW       29.84 mW         Liberty on the workload 13.83, 15.47 and 13.84 mW, plus 2 mW
                                                       each specified for the cell array
Flip-flops  10.75 mW   12.41 mW       10.75 mW         the 90 spare flip-flops about 0.19 mW of it in ``qrd``
                                                       and ``qrd_compact`` (``make spare-report``)
Logic       13.97 mW   16.53 mW       13.93 mW
Clock tree  3.82 mW    4.39 mW        3.62 mW
Total       58.37 mW   64.79 mW       58.15 mW         2026-12-22-checks, sign-off ``power``
==========  =========  =============  ===============  ===========================================================

The 16 memory clock gates draw 0.094 mW (``qrd``), 0.108 mW (``qrd_1g2``) and
0.095 mW (``qrd_compact``) between them (sign-off's power by instance). The memories' share rests on their Liberty
and on the specified 2 mW, so the power and the drop are estimates. The drop is
highest at the north column memories, the most used, and at the cells around them.

Clock
-----

``core_clk`` is the only clock. Its period in functional mode is 940 ps (1.064 GHz)
for ``qrd`` and ``qrd_compact`` and 833 ps (1.2 GHz) for ``qrd_1g2``, and 10 ns in
shift for all three. A buffered tree inside the block reaches every flip-flop and
every memory clock pin. Treat the ``core_clk`` pin of each instance as a sink that
must see the clock earlier than your registers by the block's mean insertion delay
at that corner. The registers inside are then clocked with yours, and the port
budgets below apply as they stand. Each level has a tree of its own. The mean
insertion of ``qrd_1g2`` is longer than that of ``qrd`` by about 12 ps at SS and 8
ps at FF with a sharp edge at the pin, and by about 5 ps at both corners with the
pin driven by a ``BUFx4_ASAP7_75t_R``. That of ``qrd_compact`` is longer than
``qrd``'s by about 11 ps at SS and 4 ps at FF with a sharp edge, and by about 8 ps
and 3 ps with the ``BUFx4`` pin.

===============  ======  ================  ===================  ==========  =======  ==========
Level            Corner  Mean, sharp edge  Mean, ``BUFx4`` pin  Range (ps)  Skew     Memories
===============  ======  ================  ===================  ==========  =======  ==========
``qrd``          SS      182.9 ps          205.3 ps             198 to 219  20.6 ps  199 to 212
``qrd``          FF      111.1 ps          120.2 ps             113 to 134  20.3 ps  121 to 129
``qrd_1g2``      SS      195.2 ps          210.2 ps             202 to 226  23.3 ps  211 to 221
``qrd_1g2``      FF      119.0 ps          125.5 ps             117 to 140  22.8 ps  129 to 134
``qrd_compact``  SS      193.6 ps          213.1 ps             205 to 226  21.2 ps  213 to 226
``qrd_compact``  FF      115.1 ps          123.2 ps             115 to 134  19.1 ps  125 to 136
===============  ======  ================  ===================  ==========  =======  ==========

The table comes from 2026-12-22-checks, ``make handoff`` for the sharp edge and
``make check-clock`` for the other columns. The insertion
delay counts from the ``core_clk`` pin to the flip-flops' clock pins. With a sharp
edge at the pin it is the figure that ``make handoff`` prints and that the Liberty
views hold. With the pin driven by a ``BUFx4_ASAP7_75t_R``, as the block was timed,
the slower edge adds about 22 ps at SS and 9 ps at FF in ``qrd``, 15 ps and 7 ps in
``qrd_1g2``, and 20 ps and 8 ps in ``qrd_compact``.

Each of the 16 memory clock pins has a clock gate (``ICGx8DC_ASAP7_75t_L``, in the
wrapper ``qrd_sram_1r1w``), placed within 4 um of the pin and fed from a branch net
one level above the leaves that the clock stage chose by its arrival. The gate opens
only in cycles in which the memory reads or writes, and is held open in reset and in
scan shift. In ``qrd`` the memory pins are reached from 6 ps before to 7 ps after the
flip-flops' mean at SS and from 1 to 9 ps after it at FF. In ``qrd_1g2`` they are
reached from 1 to 11 ps after it at SS and from 3 to 9 ps after it at FF. In
``qrd_compact`` they are reached from 0 to 13 ps after it at SS and from 2 to 12 ps
after it at FF. ``make check-clock`` allows 15 ps for the memory pins, 20 ps off the
mean for any flip-flop and a spread of 25 ps at SS, and lists every pin in
``build/LEVEL/reports/clock_final.rpt``. In ``qrd_1g2`` the post-route ECO resized
two clock buffers to bring the flip-flops' spread from 26.2 to 23.3 ps at SS. The 90
spare flip-flops hang on the ordinary leaves of the tree.

Sign-off's ``clocks`` check allows a register to be clocked at most 5% of the
period away from the mean arrival that the port budgets count from. The
specification holds the port registers within 20 ps at SS, so that your side of a
port path sees at most that much of the block's skew.

===============  ==========  =====================  =======  ========================================
Level            Clock skew  Port-register skew     Allowed  Run
===============  ==========  =====================  =======  ========================================
``qrd``          20.4 ps     13.3 ps at SS          47 ps    2026-12-22-checks, sign-off ``clocks``
``qrd_1g2``      23.6 ps     15.0 ps at SS          41.7 ps  2026-12-22-checks, sign-off ``clocks``
``qrd_compact``  20.6 ps     13.0 ps at SS          47 ps    2026-12-22-checks, sign-off ``clocks``
===============  ==========  =====================  =======  ========================================

Port timing
-----------

Each budget is the time that your side of a port path may take, as given in the
level files ``grades/LEVEL.tcl`` and in the sign-off limits of each level
(``signoff/LEVEL.limits.toml``). ``qrd_compact`` has ``qrd``'s budgets. Note that
a budget counts from the mean clock arrival at the block's registers and not from
the ``core_clk`` pin, so the insertion delay of the block's tree costs you nothing
(DR-10 in ``design_review.rst``). The registers at the ports sit on the balanced
tree.

==================================================  ===  ==================================  ====================  ========  =========
Ports                                               Dir  ``qrd``, ``qrd_compact`` max (ps)   ``qrd_1g2`` max (ps)  Min (ps)  Load (fF)
==================================================  ===  ==================================  ====================  ========  =========
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``  in   420                                 372                   0
``s_axis_tready``                                   out  420                                 372                   0         4
``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``  out  610                                 541                   0         10
``m_axis_tready``                                   in   610                                 541                   0
``core_rst_n``, ``scan_en``                         in   470                                 417                   0
``scan_in``                                         in   470, 2000                           417, 2000             0
``scan_out``                                        out  470, 2000                           417, 2000             0         4
==================================================  ===  ==================================  ====================  ========  =========

The scan ports have the reset budget in functional mode and 2,000 ps of the 10 ns
clock in shift. The stream and reset budgets are the same in both modes. Inside the
block this leaves 520 ps for the input stream, 470 ps for reset and 330 ps for the
output stream in ``qrd`` and ``qrd_compact``, and 461, 416 and 292 ps in
``qrd_1g2``, because every input drives a flip-flop through at most one gate and
every output comes from a flip-flop. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving each input, so drive every input with that cell or a
stronger one. The constraints use 28 ps of setup and 10 ps of hold uncertainty in
every level, a 5% derate, and 10% on the memories, whose timing view is typical
only.

A register of yours that is clocked later than the block's mean arrival loses the
difference on paths into the block and gains it on paths out of it, and hold
moves the other way. With minimum delays of 0 ps, an input may change no earlier
than that mean arrival, and an output may change as early as it.

In a top, count each budget from the instances' mean flop arrival, a number at each
corner (the late one for input max and output min, the early one for input min and
output max), and give each top port the block's budget less your net's delay to the
instance pin: the pin then sees the block's own budget. The trial top did this for
every port and measured your share of each budget: about 1 to 6 ps for the streams,
which enter and leave straight across, up to 25 ps for ``m_axis_tready``, up to 99 ps
for each reset, 64 to 101 ps for the chains' outputs and up to 378 ps for the shared
``scan_en`` (all at SS). With these budgets the Liberty views gave every port path's
slack within 1.14 ps of the flat netlists on all four carriers, at SS and FF in both
modes. Against sign-off, the port slacks read up to 62 ps lower at SS and 8 to 34 ps
lower in hold at FF, which is the derate of your tree and the block's with no
common-path credit.

=================  ======  ========  ============  ===============  ===============================
Check              Corner  ``qrd``   ``qrd_1g2``   ``qrd_compact``  Run
=================  ======  ========  ============  ===============  ===============================
Setup, functional  SS      +28.7 ps  +15.3 ps      +27.5 ps         2026-12-22-checks, sign-off
                                                                    ``slack``
Setup, shift       SS      +7.75 ns  +7.74 ns      +7.73 ns         2026-12-22-checks, sign-off
                                                                    ``slack``
Hold, both modes   FF      +8.6 ps   +8.8 ps       +8.6 ps          2026-12-22-checks, sign-off
                                                                    ``slack``
=================  ======  ========  ============  ===============  ===============================

Hold margin
~~~~~~~~~~~

A block timed inside a flat top has been seen to read hold 4 to 6 ps worse than
when it is timed alone, so the block must keep at least +6 ps of hold slack at
FF, after the 10 ps hold uncertainty. The layout's ECO stage repairs hold to
9 ps on the extracted wires, and sign-off measured +8.6 ps (``qrd``), +8.8 ps
(``qrd_1g2``) and +8.6 ps (``qrd_compact``) at FF in both modes (Port timing). The
worst hold path of each level is a scan hop between two neighbouring flip-flops, where
the skew between two leaves of the tree counts in full. If you time the instances
flat, every level leaves you at least 2 ps beyond the 6 ps seen elsewhere, and you
should still check hold at FF on the paths inside them.

The trial top of release 1.8 (``make GRADE=LEVEL flat-top``, four instances in one
column from the hand-off views, ``runs/2026-12-21-flat-top.rst``) measured what a top
does to these figures. Inside the instances hold did not move: the worst hold of each
instance lay within 0.04 ps of the level timed alone on the same parasitics, at SS
and FF in both modes, on every level. At the ports it did: with each budget counted
from the instances' mean clock arrival, as below, the port paths read 8 to 34 ps less
hold at FF than in sign-off, since no common-path credit is taken against your tree.
The least port hold that the trial top left at FF is +5.9 ps on ``qrd``
(``scan_in``), +11.5 ps on ``qrd_1g2`` (``scan_in``, after its new base gave the
chains' inputs 12 ps more hold) and +0.7 ps on ``qrd_compact`` (``scan_in``). A top
whose clock tree is longer than the trial top's (86 to 104 ps at the four pins at FF)
loses about a tenth of the difference more, so keep your tree to the four pins short,
or give your side of these paths the hold that it needs.

Reset
-----

``core_rst_n`` is synchronous and active low, sampled at the rising edge of
``core_clk``. The block registers it once, and the flip-flops of
``s_axis_tready`` and ``m_axis_tvalid`` also take it directly. The block has no
synchronizer, so you must drive ``core_rst_n`` from a register on ``core_clk``
within the reset budget of the level (470 ps for ``qrd`` and ``qrd_compact``,
417 ps for ``qrd_1g2``), and keep the clock running while reset is asserted. Every
clock gate inside is open during reset.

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
input are specified in ``interface.rst``, which is complete for both streams and
holds for every level.

Scan
----

Every flip-flop is an ``SDFH`` scan flip-flop in one of eight chains, each from
``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by place and hold 897 or
898 flip-flops each in every level, the 90 spare flip-flops among them. In ``qrd``
chain 3 holds twenty spare flip-flops and the other chains ten each. In ``qrd_1g2``
chain 4 holds sixteen, chain 5 fourteen and the other chains ten each. In
``qrd_compact`` chain 4 holds twenty and the other chains ten each. The order within
the chains differs between the levels.

==================  ==========  ==============  ===============  ==================  ===========================================================
Chains              ``qrd``     ``qrd_1g2``     ``qrd_compact``  Inverts end to end  Run
==================  ==========  ==============  ===============  ==================  ===========================================================
0, 1, 2, 4, 5, 6    897 each    897 each        897 each         yes                 2026-12-22-checks, ``make check-floorplan``
3, 7                898 each    898 each        898 each         no                  2026-12-22-checks, ``make check-floorplan``
==================  ==========  ==============  ===============  ==================  ===========================================================

You shift with ``scan_en`` high and ``core_clk`` at 100 MHz (10 ns), one
flip-flop a cycle, so a full load takes 898 cycles. Clock gates take ``scan_en``
on their test enable, so every gated flip-flop shifts. The ``SDFH`` cell has
only an inverted output, and each flip-flop passes that output to the next scan
input. The data is therefore inverted at every flip-flop of a chain, and a chain
of odd length inverts from ``scan_in`` to ``scan_out``. The shift simulation of
the final netlist (``make check-scan-shift``) passed through all eight chains on
the layouts of all three levels (2026-12-22-checks).

You can bring all 32 chains of the four instances to the tester, or join
``scan_out[k]`` of one instance to ``scan_in[k]`` of the next, which gives chains of
3,588 or 3,592 flip-flops. A joined connection is timed at the top in shift mode
with 2,000 ps on each side, and its hold is met only if the two instances are
clocked together within the driving instance's clock-to-output delay.

The trial top joined the chains this way, ``scan_in[k]`` of the top through
``u_carrier0`` to ``u_carrier3`` and out on ``scan_out[k]``, in a column where each
join runs round the side of the lower instance, about 300 um, through repeaters. In
shift mode every join kept at least 191.9 ps of hold at FF (``qrd`` 209.9 ps,
``qrd_1g2`` 212.2 ps, ``qrd_compact`` 191.9 ps) and over 9.2 ns of setup at SS, with
the four instances' flops clocked within 1.1 to 5.8 ps of each other. A join's hold
would fail if the capturing instance were clocked that much later than the launching
one: a copy that delayed ``u_carrier3``'s clock pin by the worst join hold plus 20 ps
failed by 21 to 30 ps.

In functional mode you hold ``scan_en`` low, and ``scan_out`` has no defined
value. ``scan_en`` is timed there like reset, with 470 ps in ``qrd`` and
``qrd_compact`` and 417 ps in ``qrd_1g2``, so your scan-enable network must meet
that budget at every instance.

A shared ``scan_en`` spans the column, so buffer it and bring it in midway: in the
trial top, entering midway up the column through BUFx8 repeaters, it reached the far
instance's pin 367 ps (``qrd``), 378 ps (``qrd_1g2``) and 371 ps (``qrd_compact``)
after the top port at SS, and the nearest 95 to 106 ps after it. That is your share of
the control budget: the register that drives ``scan_en`` then has 103, 39 and 99 ps of
the 470, 417 and 470 ps left. Each carrier's reset took up to 99 ps of its budget in
the same top.

Release 1.8
-----------

Release 1.8 times four instances of each level flat in a trial top (Hold margin, Scan,
Port timing). ``qrd`` and ``qrd_compact`` are release 1.7's layouts, and their views
are equal to release 1.7's. ``qrd_1g2`` is a new base: its post-route ECO gives the
paths from the chains' inputs 12 ps more hold, which adds four cells on the routed
layout. Its outline, pins, straps, clock tree and scan order are release 1.7's, so its
abstract is equal and takes the same slot; its netlist, timing models, parasitics and
GDS are new, and the hold of its ``scan_in`` ports at FF rose from +10.4 to +24.3 ps in
sign-off.

Release 1.7
-----------

Release 1.7 builds the clock tree of every level anew. The memory clock gates hang
on branches chosen by their arrival, and late one-leaf detours of the tree are
removed. The RTL, the synthesized netlists, the outlines, pins, supply straps,
spare islands, scan order and constraints are release 1.6's, so the abstracts are
equal to release 1.6's and take the same slots. The netlists, timing models,
parasitics and GDS are new. The mean insertion delay with a sharp edge moved by at
most 0.9 ps at either corner against release 1.6 (Clock), so the balance of your
tree at each slot holds within that.

Release 1.6
-----------

Release 1.6 adds ``qrd_compact``. ``qrd`` and ``qrd_1g2`` keep release 1.5's
layouts and figures, and their synthesized netlists are byte for byte release
1.5's. ``qrd_compact`` has ``qrd``'s netlist and behaves at its ports as ``qrd``
does. Its abstract is new and cannot replace release 1.5's in place (Levels).

Release 1.5
-----------

Release 1.5 is a new base. Release 1.4's change is now in the RTL, so a configuration
beat whose ``sqrt_alpha`` is zero or has bit 15 set is dropped whole and counted in
the trailer's dropped-packet count (``interface.rst``). Two further RTL changes
serve the fast grade's timing. The sequencer registers its program slots a cycle
ahead, and each column memory takes its write mask from four registers. Neither
change moves a port's behaviour by a cycle, so both grades behave at their ports
as release 1.4 does.

Both grades are laid out anew in release 1.2's outline with release 1.2's pins,
pin order and supply pins, so the abstract of either grade replaces release 1.4's
in place. All other views are new. The cells, wires, clock tree, chains and timing
models differ from release 1.4's, and the chains are longer by the registers that
the RTL adds.

==================================  ==============  ==============  ==============
Figure                              Release 1.4     ``qrd``         ``qrd_1g2``
==================================  ==============  ==============  ==============
Period, functional                  940 ps          940 ps          833 ps
Setup at SS, functional             +22.8 ps        +25.6 ps        +15.5 ps
Hold at FF, both modes              +8.8 ps         +8.25 ps        +8.52 ps
Power on the workload, TT           58.08 mW        58.34 mW        64.66 mW
Memory power on the workload, TT    29.86 mW        29.83 mW        31.48 mW
Static drop, VDD and VSS            1.28%, 1.23%    1.26%, 1.15%    1.33%, 1.28%
Mean clock insertion, SS, BUFx4     206.2 ps        204.6 ps        209.6 ps
Clock skew, port-register skew      23.9, 12.5 ps   22.0, 14.2 ps   37.2, 26.4 ps
Scan chains                         884 to 885      897 to 898      897 to 898
Views against the layout            within 1.1 ps   within 1.1 ps   within 0.7 ps
==================================  ==============  ==============  ==============

The release 1.5 columns come from 2026-12-20-release-1.5 (sign-off ``slack``,
``power``, ``ir`` and ``clocks``, and ``make check-clock``, ``make check-floorplan``
and ``make check-views``). The release 1.4 column is from the release 1.4 guide,
whose figures come from the run 2026-12-20-release-1.4 and, for the clock tree and
chains that release 1.4 kept, from 2026-12-20-release-1.3.

Release 1.4 was a metal-only ECO on release 1.3's layout that added the dropped
beats with 25 spare gates and three spare flip-flops. It builds from commit
``b6bba49``, and its ECO level is retired. Release 1.3 was a new base with release
1.2's function, the trailer's ``first_of_burst`` bit included, laid out anew in the
same outline with 45 islands of spare cells. It builds from commit ``34c18a0``.

Spare cells
-----------

The core holds 45 islands of spare cells on a 9 x 5 grid, so that a later change to
the block can be made in the metal layers alone. The islands stand at the same
places in ``qrd`` and ``qrd_1g2``, and at places of its own in ``qrd_compact``.
Every island has the same 13 cells: two scan flip-flops on the ungated clock and in
the chains with their data input tied low, two ``INVx1``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI22x1`` and an ``OAI22x1``, all LVT, one SLVT ``BUFx4f`` strong
enough for a pair of memory pins, and a tie-low and a tie-high cell that hold every
spare input, so no spare output toggles. Every standard cell lies within 15.0 um of
an island in ``qrd``, within 14.9 um in ``qrd_1g2`` and within 15.9 um in
``qrd_compact``. The 585 spare cells take 74.8 um2 (0.70% of the placed area in
``qrd``, 0.68% in ``qrd_1g2`` and 0.70% in ``qrd_compact``). In ``qrd`` and
``qrd_compact`` they leak 1.7 uW at TT, and the flip-flops draw about 0.19 mW of
clock power (``make spare-report`` on the layouts of 2026-12-22-checks; the distances
from ``make check-spares`` in that run). No spare cell is in use in release 1.8. A fix that uses a spare flip-flop leaves it
in its chain. Only its data input and the loads of its output change, so the tree
and the chains stay as they are.

The table below was written from ``qrd``'s release 1.5 layout by ``make spare-table``,
and ``make check-spare-table`` finds it equal to the delivered layout's report
(2026-12-22-checks). The island places and
cell offsets hold for ``qrd_1g2`` too, but its spare flip-flops hang on leaves of
the fast grade's tree, which ``make GRADE=qrd_1g2 spare-report`` lists. The cell
offsets within an island hold for ``qrd_compact`` as well, at island places of its
own. ``make GRADE=qrd_compact spare-report`` lists its islands, cells and clock
leaves in ``build/qrd_compact/reports/spares.rpt``.

.. include:: spares.rst
