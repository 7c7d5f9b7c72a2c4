Release 1.8: four instances timed flat in a trial top
=====================================================

Date 2026-12-21. Each level's trial top ``qrd_quad`` was built and timed flat from the level's hand-off views, on
layouts that the flow rebuilt from the committed files. The runs that decided something, in order:

1. The first flat check (code of ``524940c``) on release 1.7's layouts: three bounds failed, ``qrd_1g2``'s port hold
   at FF and the inside-against-alone comparison of ``qrd`` and ``qrd_compact``.
2. The cause of the inside differences, found in the report and the delay calculation (below); from ``7d92064`` the
   comparison times each gate's inputs one by one, as sign-off does. ``qrd`` and ``qrd_compact`` then met every bound.
3. Three trial tops for ``qrd_1g2``'s hold, all missing; the fault lies inside the block, so ``cc41c61`` makes a new
   base of ``qrd_1g2`` whose post-route ECO gives the chains' inputs 12 ps more hold. Its whole sign-off with
   ``--record`` (SIGNOFF PASS, 28 checks) and its flat check then met every bound.

The figures below come from the final state, commit ``044ca62``: final DEFs ``436f8b04`` (``qrd``) and ``87207c4e``
(``qrd_compact``), equal to release 1.7's, and ``7390088d`` (``qrd_1g2``'s new base). The sign-off port slacks set
beside the flat ones come from ``signoff run --only slack`` on the same layouts for ``qrd`` and ``qrd_compact`` and
from the ``--record`` sign-off for ``qrd_1g2``.

What was run
------------

For each level: ``make GRADE=LEVEL quad-layout flat-top flat-top-bad``, at 3 to 6 threads, beside other runs.
``quad-layout`` took about 15 s, ``flat-top`` (14 sessions of one corner and one mode each, then the check) 70 to 90
s and ``flat-top-bad`` about 65 s. In the release run the three steps took 138 to 188 s a level, 8.0 minutes for the
three (Release run).

Trial top
---------

``quad/netlist.py`` writes ``qrd_quad`` from the level's hand-off netlist: ``u_carrier0`` to ``u_carrier3`` of cell
``qrd``, shared ``core_clk`` and ``scan_en``, each carrier's reset and streams under ``c0_`` to ``c3_``, the chains
from the top's ``scan_in[k]`` through ``u_carrier0`` to ``u_carrier3`` and out on ``scan_out[k]``, and no logic.
The layout reads only the abstract and the Liberty views; the flat timing reads only the final netlist and the SPEF
of each corner. Nothing of the top goes into the hand-off views.

Floorplan (``quad/floorplan.tcl``, settings in ``quad/settings.tcl``). One column of four unflipped instances: the
integration guide gives the strap positions and pin edges for R0 only, so no instance is flipped, and the joins run
round the side of the lower instance. Each carrier's input stream enters from the west edge and its output stream
leaves from the east edge straight across from the instance's own pins, on M4. The chains' inputs enter on the south
edge below ``u_carrier0``'s pins, on M5; the resets on the west edge in the channel below each instance;
``core_clk`` and ``scan_en`` on the west edge midway up the column, so that the farthest instance pin is half the
column away; the chains' outputs on the west edge beside ``u_carrier3``'s reset. Instance origins sit on a 1.728 x
4.32 um grid, on which the block's pins fall on the top's M4 and M5 tracks (a first floorplan with a 7.56 um offset
left the 544 stream pins without router access). The widths come from the pins, tracks and repeaters: side channels
of 6.912 um (4.32 um kept free in front of the stream windows, a column of repeaters, ten M5 tracks for the joins,
scan_en and the clock, rounded up to the grid); channels of 7.56 um between the instances of ``qrd`` and
``qrd_1g2`` and 10.26 um in ``qrd_compact`` (4.32 um kept free in front of the south pins, one row of cells, the
block's 2.16 um ring, the pitch rounded up to the grid); 8.64 um below the first. Dies: 190.404 x 502.200 um
(``qrd``, ``qrd_1g2``) and 186.354 x 499.500 um (``qrd_compact``). Placement blockages keep the integration guide's
channel free in front of each of the three pin groups of every instance. The top has no supply grid and no IR, DRC
or LVS check; those stay the top owner's.

.. image:: quad_qrd_1g2.png

Clock (``quad/clock.tcl``). The tree is built on the four ``core_clk`` pins, each a sink with the insertion that the
block's Liberty view gives (its ``max_clock_tree_path``), so the builder balances the flops behind the pins. The
double-spaced rule stays on the root nets only: on the nets into the pins it took three M5 tracks in the gcell in
front of a pin, where the abstract leaves one, and global routing overflowed by 2. ``qrd``: 11 buffers, 4 levels;
``qrd_1g2``: 7 buffers, 3 levels; ``qrd_compact``: 11 buffers, 4 levels.

Long nets (``quad/clock.tcl``). The repair buffers the top's nets with BUFx8 or stronger (181 to 208 repeaters).
With the small buffers it strung a BUFx2 every 40 um or so, about 45 ps each at SS, and the far instance's
``scan_en`` arrived 600 ps after the port; with no repeater at all ``scan_en`` reached the far pin after 366 ps with
a 902 ps slew, over the pin's 313 ps limit. Moving the ``scan_en`` port midway up the column brought the far pin to
374 ps with the repeaters and legal slews.

Routing and extraction (``quad/route.tcl``, ``quad/extract.tcl``): global routing without overflow, detailed
routing with 0 router violations and 0 wiring faults on every level (the router's own DRC count of the top), and
the top's nets extracted at SS and at FF in sessions of their own. The kit has one extraction rule set, so the two
SPEF files are equal.

Flat timing
-----------

``quad/timing.tcl`` runs one corner and one mode a session. ``shares`` times the top with the views and measures each
top net's latest and earliest delay to or from the instance pins (the top's share) and the clock at the four pins;
``alone`` times the level on its hand-off netlist, SPEF and own constraints; ``flat`` links the top's netlist with
the level's netlist with its hierarchy kept, reads each instance's SPEF under its path and the top's SPEF beside
them, and applies the block's constraints at the top (period, uncertainties, 5% derate, 10% on the memories,
propagated clocks, ``scan_en`` held in shift); ``views`` times the same top with the Liberty views, the same top SPEF
and the flat session's budget numbers. The budgets count from the late mean flop arrival of the four instances for
input max and output min and from the early one for input min and output max, with no reference pin: each top port
gets the block's budget less the top's share, the latest delay for the max check and the earliest for the min check,
so that the instance pin sees the block's own budget. Clock reconvergence pessimism removal stays on.
``quad/flat_check.py`` applies the bounds and writes ``build/LEVEL/quad/reports/flat.rpt``; a missing file, section
or unparsed line fails it.

The first check: inside against alone
-------------------------------------

On ``qrd`` the worst setup at SS inside ``u_carrier1`` and ``u_carrier3`` read 13.54 and 9.81 ps flat against 22.08
ps alone, and on ``qrd_compact`` all four instances read 3.85 to 7.51 ps below the level alone; hold and every FF
check agreed within 0.04 ps. The same path to the same endpoint timed differently in identical instances of one
session: in ``qrd``'s ``u_carrier1`` the worst path to ``g_lane[1].u_lane.u_rotator_b.x_stage[6][15]`` ran through
``_102085_/CON`` with a carry arc of 48.66 ps, where ``u_carrier0``'s took 36.68 ps through the same cell with the
same input slew (24.27 ps) and load (1.56 fF). The edges of that full adder read ``CI v -> CON ^ 2.46:46.34`` in
``u_carrier1`` against ``31.16:34.93`` in ``u_carrier0``: the layout tool times the inputs of a gate that carry one
signal as switching together, and there the carry and an operand of the adder arrive together within a window that
the 0.4 ps between the two instances' clocks moved. Reading the top's SPEF first or last and running on one thread or
four changed nothing; with each gate's inputs timed one by one, as sign-off's timer times them, all four instances
read 34.93 ps. The comparison with the level alone therefore times the inputs one by one on both sides; the paths
inside as the tool times them by default are reported beside it (the ``joint`` rows), and the views, which were
written with the default, are compared with the flat run under the default too.

The first check: ``qrd_1g2``'s port hold
----------------------------------------

``scan_in[7]`` (chain 7 into ``u_carrier0``) missed hold at FF by 1.86 ps in both modes, against +10.4 ps in sign-off.
Its first flop hangs behind ``g_lane[2]``'s clock gate and is clocked 37 ps after the instances' early mean on the
late side at FF: the 5% derate of the top's tree and the block's with no common-path credit against a budget that
counts from a number, and the skew of that branch. Three trial tops missed:

==========================================================  ==================  ========================
Trial top                                                   Pins at FF          ``scan_in[7]`` hold, FF
==========================================================  ==================  ========================
clock entering on the south edge below the column           146 to 149 ps       -9.56 ps (``[4]``-``[6]`` too)
clock entering midway up the column                         86 to 87 ps         -1.86 ps
midway, with SLVT BUFx24, BUFx16f and BUFx12f clock cells   88 to 90 ps         -2.68 ps
==========================================================  ==================  ========================

With budgets counted from the mean, the top's share of the min budget is taken off the port's delay, so no delay
that the top puts on the net can mend the path. The fault lies inside the block: ``qrd_1g2``'s chain inputs keep
10.4 ps at FF where the number-counted budget and any top's tree need more. The new base (``cc41c61``) gives the
paths from the chains' inputs 12 ps of hold beyond the ECO's 9 ps (``eco_scan_in_hold_margin`` in
``grades/qrd_1g2.tcl``): the ECO then added 71 cells where release 1.7's added 67, sign-off reads ``scan_in`` hold at
FF at +24.3 ps, and the flat top at +11.5 ps. ``qrd`` (+5.9 ps) and ``qrd_compact`` (+0.7 ps) met the bound and keep
their layouts.

Final figures
-------------

Excerpts of ``build/LEVEL/quad/reports/flat.rpt``.

``qrd``
~~~~~~~

Clock: the top's arrival at the pins and each instance's mean flop arrival (shift agrees)::

    SS func : pins u_carrier0 169.6, u_carrier1 169.3, u_carrier2 169.2, u_carrier3 169.7 ps; flops u_carrier0 347.0, u_carrier1 346.7, u_carrier2 346.5, u_carrier3 347.6 ps; spread 1.1 ps (at most 10)
    FF func : pins u_carrier0 103.7, u_carrier1 103.3, u_carrier2 104.0, u_carrier3 104.2 ps; flops u_carrier0 211.2, u_carrier1 210.8, u_carrier2 211.4, u_carrier3 212.0 ps; spread 1.2 ps (at most 10)

Inside each instance, flat against the level alone; the ``joint`` rows time a gate's inputs that carry one signal as switching together::

    corner mode  check     alone  u_carrier0  u_carrier1  u_carrier2  u_carrier3  largest
    SS     func  setup     22.39       22.39       22.39       22.39       22.39     0.00
                 joint     22.08       22.08       13.54       22.08        9.81  (inputs switching together, reported only)
    SS     func  hold      21.56       21.60       21.60       21.60       21.59     0.04
                 joint     21.56       21.60       21.60       21.60       21.59  (inputs switching together, reported only)
    SS     shift setup   9082.39     9082.39     9082.39     9082.38     9082.39     0.00
                 joint   9082.08     9082.08     9073.54     9082.08     9069.81  (inputs switching together, reported only)
    SS     shift hold      21.56       21.60       21.60       21.60       21.59     0.04
                 joint     21.56       21.60       21.60       21.60       21.59  (inputs switching together, reported only)
    FF     func  setup    374.63      374.63      374.63      374.63      374.63     0.00
                 joint    374.45      374.45      374.45      374.45      374.45  (inputs switching together, reported only)
    FF     func  hold       9.08        9.08        9.08        9.08        9.08     0.00
                 joint      9.08        9.08        9.08        9.08        9.08  (inputs switching together, reported only)
    FF     shift setup   9434.63     9434.63     9434.63     9434.63     9434.63     0.00
                 joint   9434.45     9434.45     9434.45     9434.45     9434.45  (inputs switching together, reported only)
    FF     shift hold       9.08        9.08        9.08        9.08        9.08     0.00
                 joint      9.08        9.08        9.08        9.08        9.08  (inputs switching together, reported only)

Ports in func mode: worst slack of each group on each carrier, flat; sign-off's worst for the group; the top's share (shift mode is in the report)::

    SS func: views against flat on 565 ports, largest difference -1.14 ps (c2_s_axis_tready setup), at most 3.0 ps
      group          check       c0       c1       c2       c3  sign-off  top share
      s_axis         setup     10.5     10.2     10.0     11.0      29.9        5.2
      s_axis         hold      67.4     67.8     67.9     66.8      86.6        2.3
      s_axis_tready  setup    204.6    205.0    205.4    204.1     266.3        0.6
      s_axis_tready  hold     129.7    129.4    129.0    130.2     181.5        0.5
      m_axis         setup     77.0     77.3     77.5     76.4     134.5        1.4
      m_axis         hold      48.5     48.1     48.0     48.9     104.7        1.2
      m_axis_tready  setup     70.2     69.9     69.7     70.7      66.4       24.7
      m_axis_tready  hold      86.8     87.2     87.3     86.2     121.4       19.9
      core_rst_n     setup    109.8    109.9    108.9    108.8     123.0       99.3
      core_rst_n     hold      50.4     50.6     51.2     50.8      64.1       74.3
      scan_en        setup     35.1     35.1     35.1     35.1      43.8      367.1
      scan_en        hold      70.5     70.5     70.5     70.5      76.2       72.9
      scan_in        setup    199.4                                215.3        4.4
      scan_in        hold      36.7                                 54.4        2.6
      scan_out       setup                               176.8     238.2       64.2
      scan_out       hold                                 38.4      89.0       52.8
    FF func: views against flat on 565 ports, largest difference -0.52 ps (c2_m_axis_tdata[29] setup), at most 3.0 ps
      group          check       c0       c1       c2       c3  sign-off  top share
      s_axis         setup    262.1    261.7    262.2    262.9     273.8        2.5
      s_axis         hold      13.3     13.7     13.1     12.5      24.2        1.2
      s_axis_tready  setup    351.9    352.3    351.9    351.2     386.8        0.6
      s_axis_tready  hold      50.9     50.5     50.9     51.6      82.4        0.5
      m_axis         setup    188.9    189.3    188.7    188.2     221.7        1.4
      m_axis         hold      18.7     18.3     18.8     19.5      52.4        1.2
      m_axis_tready  setup    177.0    176.6    177.1    177.7     178.6       10.9
      m_axis_tready  hold      38.0     38.4     37.8     37.2      56.4        9.4
      core_rst_n     setup    242.5    242.4    242.4    242.7     251.5       49.4
      core_rst_n     hold      18.1     18.3     18.2     18.0      29.0       40.2
      scan_en        setup    213.4    213.4    213.4    213.4     221.1      184.2
      scan_en        hold      32.6     32.6     32.6     32.6      40.9       39.9
      scan_in        setup    318.3                                328.1        2.1
      scan_in        hold       5.9                                 17.1        1.3
      scan_out       setup                               307.8     343.5       36.3
      scan_out       hold                                 12.8      42.3       28.7

``scan_en`` and the joins::

    SS: u_carrier0 367.1/281.8 ps, slack 35.1 ps; u_carrier1 274.5/210.7 ps, slack 127.2 ps; u_carrier2 94.8/72.9 ps, slack 307.9 ps; u_carrier3 275.9/212.4 ps, slack 126.2 ps
    FF: u_carrier0 184.2/156.3 ps, slack 213.4 ps; u_carrier1 135.8/115.4 ps, slack 261.0 ps; u_carrier2 46.9/39.9 ps, slack 349.1 ps; u_carrier3 136.2/116.0 ps, slack 261.5 ps
    setup at SS: worst 9221.2 ps, u_carrier1 to u_carrier2 chain 0, clock 372.7 ps at launch and 315.1 ps at capture
    hold at FF: worst 209.9 ps, u_carrier1 to u_carrier2 chain 1, clock 191.5 ps at launch and 224.4 ps at capture

Result::

  flat: PASS, every bound met

``qrd_1g2``
~~~~~~~~~~~

Clock: the top's arrival at the pins and each instance's mean flop arrival (shift agrees)::

    SS func : pins u_carrier0 137.2, u_carrier1 136.7, u_carrier2 135.9, u_carrier3 137.0 ps; flops u_carrier0 329.1, u_carrier1 328.5, u_carrier2 327.7, u_carrier3 328.8 ps; spread 1.4 ps (at most 10)
    FF func : pins u_carrier0 87.0, u_carrier1 86.5, u_carrier2 85.8, u_carrier3 87.0 ps; flops u_carrier0 203.6, u_carrier1 203.0, u_carrier2 202.3, u_carrier3 203.5 ps; spread 1.3 ps (at most 10)

Inside each instance, flat against the level alone; the ``joint`` rows time a gate's inputs that carry one signal as switching together::

    corner mode  check     alone  u_carrier0  u_carrier1  u_carrier2  u_carrier3  largest
    SS     func  setup      9.01        9.01        9.01        9.01        9.01     0.00
                 joint      8.93        8.93        8.93        8.93        8.93  (inputs switching together, reported only)
    SS     func  hold      21.29       21.29       21.29       21.29       21.29     0.00
                 joint     21.29       21.29       21.29       21.29       21.29  (inputs switching together, reported only)
    SS     shift setup   9176.01     9176.01     9176.01     9176.01     9176.01     0.00
                 joint   9175.93     9175.93     9175.93     9175.93     9175.93  (inputs switching together, reported only)
    SS     shift hold      21.29       21.29       21.29       21.29       21.29     0.00
                 joint     21.29       21.29       21.29       21.29       21.29  (inputs switching together, reported only)
    FF     func  setup    283.44      283.43      283.43      283.43      283.43     0.00
                 joint    283.44      283.43      283.43      283.43      283.43  (inputs switching together, reported only)
    FF     func  hold       9.05        9.05        9.05        9.05        9.05     0.00
                 joint      9.05        9.05        9.05        9.05        9.05  (inputs switching together, reported only)
    FF     shift setup   9450.43     9450.43     9450.43     9450.43     9450.43     0.00
                 joint   9450.43     9450.43     9450.43     9450.43     9450.43  (inputs switching together, reported only)
    FF     shift hold       9.05        9.05        9.05        9.05        9.05     0.00
                 joint      9.05        9.05        9.05        9.05        9.05  (inputs switching together, reported only)

Ports in func mode: worst slack of each group on each carrier, flat; sign-off's worst for the group; the top's share (shift mode is in the report)::

    SS func: views against flat on 565 ports, largest difference -0.80 ps (scan_out[0] setup), at most 3.0 ps
      group          check       c0       c1       c2       c3  sign-off  top share
      s_axis         setup     14.6     14.0     13.3     14.4      30.6        5.7
      s_axis         hold      67.7     68.3     69.2     67.9      83.1        2.1
      s_axis_tready  setup    155.2    155.8    156.9    155.5     216.5        0.6
      s_axis_tready  hold     120.0    119.5    118.5    119.7     169.5        0.5
      m_axis         setup     34.0     34.6     35.5     34.3      94.0        1.4
      m_axis         hold      48.4     47.9     47.1     48.1     101.7        1.2
      m_axis_tready  setup     37.2     36.7     35.9     37.0      29.1       24.2
      m_axis_tready  hold      78.3     78.9     79.7     78.5     110.8       19.3
      core_rst_n     setup     19.2     19.5     18.0     17.7      33.8       98.8
      core_rst_n     hold      57.7     57.7     58.9     58.9      64.6       72.6
      scan_en        setup     52.3     52.3     52.3     52.3      41.2      377.9
      scan_en        hold      22.1     22.1     22.1     22.1      38.3       83.0
      scan_in        setup    139.1                                153.8        6.4
      scan_in        hold      47.0                                 66.7        2.6
      scan_out       setup                               103.3     165.7       69.0
      scan_out       hold                                 57.5     107.0       49.9
    FF func: views against flat on 565 ports, largest difference -0.49 ps (c2_m_axis_tdata[56] setup), at most 3.0 ps
      group          check       c0       c1       c2       c3  sign-off  top share
      s_axis         setup    225.9    225.4    224.7    225.8     236.5        2.7
      s_axis         hold      15.1     15.7     16.4     15.2      25.4        1.1
      s_axis_tready  setup    296.1    296.7    297.6    296.3     330.3        0.6
      s_axis_tready  hold      47.9     47.4     46.7     47.8      76.9        0.5
      m_axis         setup    150.6    151.2    152.0    150.8     183.9        1.4
      m_axis         hold      17.1     16.6     15.9     17.0      48.0        1.2
      m_axis_tready  setup    141.8    141.3    140.6    141.7     141.7       10.9
      m_axis_tready  hold      34.9     35.5     36.2     35.0      53.5        9.2
      core_rst_n     setup    177.6    177.9    176.5    176.6     188.0       48.7
      core_rst_n     hold      17.8     17.8     19.1     18.7      28.4       39.0
      scan_en        setup    188.1    188.1    188.1    188.1     191.9      191.2
      scan_en        hold      11.4     11.4     11.4     11.4      23.9       46.2
      scan_in        setup    268.1                                274.3        3.1
      scan_in        hold      11.5                                 24.3        1.3
      scan_out       setup                               246.4     281.4       36.8
      scan_out       hold                                 21.5      51.4       27.0

``scan_en`` and the joins::

    SS: u_carrier0 377.9/292.0 ps, slack 52.3 ps; u_carrier1 283.9/219.4 ps, slack 146.1 ps; u_carrier2 105.7/83.0 ps, slack 324.3 ps; u_carrier3 285.3/221.6 ps, slack 145.4 ps
    FF: u_carrier0 191.2/162.7 ps, slack 188.1 ps; u_carrier1 142.0/121.0 ps, slack 237.0 ps; u_carrier2 54.0/46.2 ps, slack 325.2 ps; u_carrier3 141.4/120.8 ps, slack 238.7 ps
    setup at SS: worst 9237.9 ps, u_carrier1 to u_carrier2 chain 4, clock 355.3 ps at launch and 305.7 ps at capture
    hold at FF: worst 212.2 ps, u_carrier1 to u_carrier2 chain 3, clock 192.3 ps at launch and 221.4 ps at capture

Result::

  flat: PASS, every bound met

``qrd_compact``
~~~~~~~~~~~~~~~

Clock: the top's arrival at the pins and each instance's mean flop arrival (shift agrees)::

    SS func : pins u_carrier0 152.2, u_carrier1 155.7, u_carrier2 156.0, u_carrier3 153.2 ps; flops u_carrier0 341.3, u_carrier1 346.9, u_carrier2 347.1, u_carrier3 342.5 ps; spread 5.8 ps (at most 10)
    FF func : pins u_carrier0 95.1, u_carrier1 92.5, u_carrier2 92.4, u_carrier3 93.4 ps; flops u_carrier0 207.2, u_carrier1 205.5, u_carrier2 205.3, u_carrier3 205.7 ps; spread 1.8 ps (at most 10)

Inside each instance, flat against the level alone; the ``joint`` rows time a gate's inputs that carry one signal as switching together::

    corner mode  check     alone  u_carrier0  u_carrier1  u_carrier2  u_carrier3  largest
    SS     func  setup     24.24       24.24       24.24       24.24       24.24     0.00
                 joint     20.58       14.84       13.08       16.73       14.40  (inputs switching together, reported only)
    SS     func  hold      24.04       24.04       24.04       24.04       24.04     0.00
                 joint     24.04       24.04       24.04       24.04       24.04  (inputs switching together, reported only)
    SS     shift setup   9084.24     9084.24     9084.24     9084.24     9084.24     0.00
                 joint   9080.58     9074.84     9073.08     9076.73     9074.40  (inputs switching together, reported only)
    SS     shift hold      24.04       24.04       24.04       24.04       24.04     0.00
                 joint     24.04       24.04       24.04       24.04       24.04  (inputs switching together, reported only)
    FF     func  setup    365.57      365.57      365.57      365.57      365.57     0.00
                 joint    365.39      365.39      365.39      365.39      365.39  (inputs switching together, reported only)
    FF     func  hold       9.07        9.07        9.07        9.07        9.07     0.00
                 joint      9.07        9.07        9.07        9.07        9.07  (inputs switching together, reported only)
    FF     shift setup   9425.57     9425.57     9425.57     9425.57     9425.57     0.00
                 joint   9425.39     9425.39     9425.39     9425.39     9425.39  (inputs switching together, reported only)
    FF     shift hold       9.07        9.07        9.07        9.07        9.07     0.00
                 joint      9.07        9.07        9.07        9.07        9.07  (inputs switching together, reported only)

Ports in func mode: worst slack of each group on each carrier, flat; sign-off's worst for the group; the top's share (shift mode is in the report)::

    SS func: views against flat on 565 ports, largest difference -0.95 ps (scan_out[7] setup), at most 3.0 ps
      group          check       c0       c1       c2       c3  sign-off  top share
      s_axis         setup     48.0     53.6     54.0     49.3      66.0        5.1
      s_axis         hold      47.9     42.4     42.4     46.9      62.3        1.9
      s_axis_tready  setup    234.2    228.7    228.6    233.2     290.4        0.6
      s_axis_tready  hold     104.0    109.6    110.0    105.3     160.7        0.5
      m_axis         setup     98.2     92.8     92.7     97.3     155.4        1.4
      m_axis         hold      45.9     51.5     52.0     47.2     103.6        1.2
      m_axis_tready  setup     48.7     54.3     54.7     50.0      46.6       23.3
      m_axis_tready  hold     112.8    107.4    107.3    111.9     140.3       18.8
      core_rst_n     setup     61.3     67.3     66.9     62.1      86.3       98.4
      core_rst_n     hold      78.8     73.1     73.6     78.5      91.3       74.6
      scan_en        setup     52.0     52.0     52.0     52.0      51.1      370.6
      scan_en        hold      15.5     15.5     15.5     15.5      26.5       80.6
      scan_in        setup    208.9                                226.3        4.4
      scan_in        hold      34.7                                 44.9        2.7
      scan_out       setup                               150.6     197.9      101.1
      scan_out       hold                                 34.2      99.2       76.0
    FF func: views against flat on 565 ports, largest difference -0.60 ps (c2_m_axis_tdata[36] setup), at most 3.0 ps
      group          check       c0       c1       c2       c3  sign-off  top share
      s_axis         setup    280.0    278.8    278.7    278.8     289.6        2.4
      s_axis         hold       4.2      6.3      6.6      5.9      17.0        1.0
      s_axis_tready  setup    362.4    364.5    364.8    364.1     395.6        0.6
      s_axis_tready  hold      43.6     42.4     42.3     42.4      72.0        0.5
      m_axis         setup    196.2    198.3    198.6    198.0     229.5        1.4
      m_axis         hold      16.2     15.1     15.0     15.1      45.4        1.2
      m_axis_tready  setup    169.4    168.2    168.1    168.2     170.0       10.3
      m_axis_tready  hold      50.5     52.6     52.9     52.3      70.0        8.9
      core_rst_n     setup    235.4    234.8    233.8    233.9     245.2       48.8
      core_rst_n     hold      29.1     30.8     31.8     31.1      40.0       40.4
      scan_en        setup    214.5    214.5    214.5    214.5     224.9      184.5
      scan_en        hold       8.1      8.1      8.1      8.1      17.6       43.4
      scan_in        setup    327.3                                336.6        2.1
      scan_in        hold       0.7                                 11.9        1.4
      scan_out       setup                               297.2     324.4       52.0
      scan_out       hold                                  9.2      43.0       41.4

``scan_en`` and the joins::

    SS: u_carrier0 370.6/285.3 ps, slack 52.0 ps; u_carrier1 279.4/215.7 ps, slack 148.1 ps; u_carrier2 103.1/80.6 ps, slack 317.7 ps; u_carrier3 235.8/182.3 ps, slack 188.9 ps
    FF: u_carrier0 184.5/156.8 ps, slack 214.5 ps; u_carrier1 136.8/116.5 ps, slack 260.8 ps; u_carrier2 51.1/43.4 ps, slack 347.1 ps; u_carrier3 117.2/99.6 ps, slack 281.5 ps
    setup at SS: worst 9224.6 ps, u_carrier2 to u_carrier3 chain 7, clock 373.7 ps at launch and 315.4 ps at capture
    hold at FF: worst 191.9 ps, u_carrier1 to u_carrier2 chain 4, clock 189.3 ps at launch and 222.3 ps at capture

Result::

  flat: PASS, every bound met

What the runs show:

- Annotation: every driver whose net reaches a load has parasitics, in full, in every flat and views session of
  every level; 1,808 to about 1,830 drivers whose nets reach no load (unused outputs, 452 an instance) are counted
  apart.
- Clock: the instances' mean flop arrivals lie within 1.1 ps (``qrd``), 1.4 ps (``qrd_1g2``) and 5.8 ps
  (``qrd_compact``) of each other at SS, and within 1.8 ps at FF.
- Inside: with gate inputs timed one by one, the worst setup and hold inside every instance lie within 0.04 ps of the
  level alone at SS and FF in both modes on every level, so the trial top moved no path inside. Under the tool's
  default the worst setup at SS moved by up to 12.3 ps (``qrd``) and 7.5 ps (``qrd_compact``), as above.
- Ports: with the views, every port path's slack lies within 1.14 ps of its flat slack on all four carriers at SS and
  FF in both modes. Against sign-off, the flat port slacks read lower on most groups, by up to 62 ps at SS and by 8 to
  34 ps in hold at FF: the budgets count from a number, so no common-path credit is taken against the top's tree and
  the block's, and the 5% derate of the whole clock path falls on each port path. The setup of ``m_axis_tready`` and
  ``scan_en`` at SS reads up to 12 ps higher than sign-off's. The least port hold at FF: +5.9 ps (``qrd``), +11.5 ps
  (``qrd_1g2``), +0.7 ps (``qrd_compact``), each on ``scan_in``.
- ``scan_en``: the shared net reaches the far instance 367 ps (``qrd``), 378 ps (``qrd_1g2``) and 371 ps
  (``qrd_compact``) after the top port at SS, 78% to 91% of the 470 and 417 ps budgets.
- Joins: every chain from one instance to the next keeps at least 191.9 ps of hold at FF in shift (``qrd_compact``;
  209.9 ps in ``qrd``, 212.2 ps in ``qrd_1g2``), with the capturing flop's late clock about 30 ps after the launching
  flop's early clock; setup at SS keeps over 9.2 ns of the 10 ns.

Bad copies
----------

``make flat-top-bad`` on each level; each copy runs the session it changes and the check takes the clean results for
the rest. The first line of each copy is its own bound's failure line; the other bounds that it broke are listed.
``qrd_1g2``:

::

  flat: bad copy annotation caught by the annotation bound: flat func at SS: 66867 drivers with loads have no
    parasitics and 79 have them in part, first u_carrier2/_060243_/Y, u_carrier2/_060244_/Y, u_carrier2/_060245_/Y
  flat:   also failed: clock between instances (1), inside against alone (2), paths (3), views against flat (1129)
  flat: bad copy clock_late caught by the clock between instances bound: func at SS: the instances' mean flop
    arrivals differ by 55.2 ps, over 10 ps
  flat:   also failed: paths (9), views against flat (1130)
  flat: join_late delays u_carrier3 by 20 stages for the clean worst join hold 212.150161 ps at FF plus 20 ps
  flat: bad copy join_late caught by the join bound: u_carrier2 to u_carrier3 chain 0 misses hold by -24.94 ps at FF;
    clock 184.3 ps at launch, 489.9 ps at capture
  flat: bad copy no_crpr caught by the inside against alone bound: u_carrier0 setup in func at FF is 270.18 ps flat
    and 283.44 ps alone, -13.26 ps apart, over 0.5 ps
  flat:   also failed: paths (4)
  flat: bad copy other_corner caught by the views against flat bound: port c0_core_rst_n setup in func at SS: views
    82.60 ps, flat 19.23 ps, +63.37 ps apart, over 3.0 ps
  flat:   also failed: none
  flat: all five bad copies caught by their own bounds

``qrd`` and ``qrd_compact``: the same five caught by their own bounds; the clock copy spread their instances by 59.7
and 55.9 ps, the join copy missed hold by 21.11 and 30.26 ps, and the copy without pessimism removal moved the setup
inside ``u_carrier0`` at FF by 15.24 and 14.28 ps. The clock copy puts a BUFx2 (SLVT) and a BUFx4 ahead of
``u_carrier0``'s pin: two BUFx2 gave 66.5 ps and one 39.6 ps on ``qrd_1g2``. The copies that delay a whole instance
also break the spread and port bounds, which cannot be avoided.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``044ca62`` with the locked limits beside it, on 8
threads, beside CI for its first ten minutes: 108 minutes. SIGNOFF PASS for ``qrd``, ``qrd_1g2`` and ``qrd_compact``,
29 checks each with lock 3 of 3 and record 15 of 15; every own check passed; final DEFs ``436f8b04``, ``7390088d`` and
``87207c4e``; ``flat: PASS, every bound met`` and ``flat: all five bad copies caught by their own bounds`` on every
level, with flat reports equal to the ones above. The trial top, its flat check and its bad copies took 188 s
(``qrd``), 138 s (``qrd_1g2``) and 155 s (``qrd_compact``), 8.0 minutes of the run.

Not checked
-----------

The top has no supply grid, IR drop, DRC or LVS check. The top's SPEF carries no coupling between the top's nets and
the instances' (the abstract hides the block's wires), and crosstalk is not timed anywhere in the project. The flat
run covers one trial top, one column; a top that places the instances otherwise has other shares and another tree.
``qrd_compact``'s ``scan_in`` hold at FF in the trial top, +0.7 ps, meets the bound with little to spare.
