Design review
=============

The plan was reviewed against the requirements before design work began, and every
later change to the architecture was reviewed the same way. Each row gives the case
that failed, its severity, the fix now in ``specification.rst`` and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - alpha = 1, H = [[2,1,0,0],[0,1,0,0], [0,0,1,0],[0,0,0,1]]: norms give order 1,2,3,4 but a fixed 4,3,2,1 triangle lets only layer 4 be detected first
     - high
     - Ordered re-triangularization: the smallest-norm layer is zeroed into column 4 first, and so on
     - bench ``order``, ``random``
   * - DR-2
     - A configuration beat behind 31 queued estimates was applied to all of them
     - high
     - Two-entry configuration FIFO tagged with the sequence number of the next estimate; a third beat waits
     - bench ``config``
   * - DR-3
     - p0 = 4, H_1 = [1.5 1.5 1.5 1.5]: the leader 12 saturates to 8 and the (0,4) angle is 82.9 degrees instead of 85.2
     - high
     - Work on F = sqrt(alpha) P with F_0 = I; the configuration carries sqrt(alpha)
     - bench ``highsnr``, ``random``
   * - DR-4
     - Update 1 read F[1][2], never written by this decomposition
     - high
     - Operand selects give 0, 1 or -1 for known entries; column 0 is never stored
     - ``make check-schedule`` (no read of an unwritten word), bench ``backtoback``, gate-level runs
   * - DR-5
     - tready 1, 0, 1 with registered port flops loses or repeats a beat
     - high
     - ``m_axis_tready`` or an empty register opens the output register's clock gate; a three-word buffer sits behind it
     - bench ``backpressure``
   * - DR-6
     - A gate enable is X at power-up, so the output unit gets no clock in reset
     - high
     - Every clock gate is forced open while reset is asserted
     - four-state reset simulation (``make xcheck``)
   * - DR-7
     - p0 = 4, H = diag(0.1, 0.2, 0.25, 0.3): rounded norms tie and give 4,1,2,3
     - medium
     - Norms kept at full precision, never rounded
     - bench ``order``
   * - DR-8
     - core_rst_n low at edge t: s_axis_tready still 1 in cycle t, a beat transfers
     - high
     - Handshake flops also take the raw ``core_rst_n``
     - bench ``reset``
   * - DR-9
     - Stage 1 did not forward the quadrant bits
     - low
     - Quadrant bits forwarded with stage 0
     - bench ``negative``, ``random``
   * - DR-10
     - 302 ps output budget against insertion delay
     - none as limited
     - Port budgets count from the mean clock arrival; port registers on the balanced tree
     - sign-off ``clocks`` and ``slack`` of the first routed layout (port-register skew 15.3 ps, ``runs/2026-12-20-first-route.rst``)
   * - DR-11
     - All 1,536 read-select bits sent to five units take 1,536 of 1,640 lane-column tracks
     - high
     - The eight 48:1 selects sit with the register file; only 8 x 32 bits leave it
     - global route (no overflow) and ``make check-regfile`` (``runs/2026-12-20-first-route.rst``)
   * - DR-12
     - Vectoring stage with the quadrant turn needs 770 ps; an extra stage pushes the frame hold past 192
     - high
     - LVT CORDIC datapaths, quadrant turn in the read cycle, F_0 from the operand select
     - ``make check-schedule`` (frame held 187 of 192 cycles), placed timing at SS
   * - DR-13
     - 43,500 cells before tree, hold buffers and repair; outline too small
     - medium
     - Budget 51,000 to 55,000 placed cells; the first synthesis fixes the outline
     - first synthesis (61,653 cells) and routed utilization of 58% (``runs/2026-12-20-first-route.rst``)
   * - DR-14
     - Four lanes: 144 cycles of frame against a 175-cycle hold
     - medium
     - LANES = 3; trial programs and synthesis at 2, 3 and 4 lanes
     - ``runs/trial_synthesis.rst``
   * - DR-15
     - Norms on the MAC: 77 of 96 MAC slots and unbroken row sums left re-triangularization waiting up to 45 cycles for norms
     - high
     - Norms on two squarers of the order unit; the MAC takes leaders only (48 of 96)
     - ``make check-schedule``
   * - DR-16
     - One direction set a lane stage: at 68% lane use a pass found no free window of its length for 600 cycles
     - high
     - Four tagged direction sets a lane, so passes interleave
     - ``make check-schedule``, the lane's loop assertion
   * - DR-17
     - Column memory 2 read once a row: 60 of 96 reads and 57 of 96 writes, and tree passes of step 3 found no slot
     - medium
     - Rows 2w and 2w+1 of Qa share one read and one write in a tree pass
     - ``make check-schedule``, bench ``random``
   * - DR-18
     - Re-triangularization magnitudes in the leader slot held it about 550 cycles, more than the 384 before its reuse
     - high
     - Those magnitudes go to column-memory scratch words or straight from the angle unit's output
     - ``make check-schedule`` (leader slot held 188 of 384 cycles)
   * - DR-19
     - sqrt(alpha) = 2^-7: Qa's error against the double-precision result reaches the size of its entries
     - medium
     - None in the number format: Q4.12 leaves F few bits at high SNR. The bound table in the specification states the limit
     - bench ``highsnr`` (bounds table in ``specification.rst``)
   * - DR-20
     - Three configuration beats with no tone between them: two fill the FIFO with one tag, the third waits behind the stream's next tone, which would free an entry, so the input hangs until reset
     - high
     - A configuration beat with no tone since the previous one replaces the newest entry, so a full FIFO always has a stored tone between its entries
     - bench ``config`` (three and five beats in a row on an idle block)
   * - DR-21
     - The plan took re-triangularization leaders from a leader slot written by the lanes, but the picked row is known only after the lanes have written all candidate rows
     - high
     - The angle unit reads the picked layer's entries straight from the column memories by position, after the pick (DR-18)
     - ``make check-schedule`` (no position read before its pick), bench ``order``
   * - DR-22
     - m_axis_tvalid high, m_axis_tready low, reset asserted: the output register's gate stays closed at the first reset edge and a beat transfers during reset
     - high
     - The raw ``core_rst_n`` also opens the output register's clock gate
     - bench ``reset`` (tready held low at the first reset edge)
   * - DR-23
     - A dropped malformed estimate shifts the end-of-burst flag to the next burst, or loses it when the burst's last tone is the malformed one
     - high
     - A malformed tone keeps its place: decomposed as H = 0, with its sequence number, burst position and the trailer's ``invalid`` bit. Bursts repeat every ``tone_count`` tones, and each configuration beat restarts the count
     - bench ``config`` (three bursts with malformed tones), ``malformed``
   * - DR-24
     - Tones after a reset and before any configuration beat had no defined outcome, and waiting for a configuration would hang the stream once the input memories fill
     - medium
     - Such tones are decomposed at once with ``sqrt_alpha`` 1.0 and ``tone_count`` 0
     - bench ``config`` (40 tones after a reset in mid-burst), ``reset``
   * - DR-25
     - "Upper triangular in detection order" lets the order field be read as the layers of the triangle's rows from the top, the reverse of the detection order
     - high
     - ``layer_first`` (bits [1:0]) is the layer detected first, whose row is the triangle's last and whose nulling uses Qa's column 4
     - bench ``order`` (diagonal channels checked against closed-form values at the stated bit positions)
   * - DR-26
     - The ordinary clock gate (``ICGx1_ASAP7_75t_R``) cannot drive a 25 fF macro clock pin: about 370 ps of transition against the macro's 227 ps, and about 190 ps of delay at SS, which would clock the macros some 128 ps late at SS and 45 ps late at FF
     - high
     - The memory gates are ``ICGx8DC_ASAP7_75t_L``, set in the wrapper; each is placed at its macro, and the arrival at the 16 macro clock pins is reported against the flip-flops' mean (Memory clock gating)
     - sign-off ``electrical`` and ``slack`` at SS and FF; ``make check-clock`` (macro pins within 40 ps of the mean, seen to fail at +144 ps with one gate swapped for ``ICGx1_ASAP7_75t_R``)
   * - DR-27
     - The wrapper had no ``scan_en`` or reset input, and the clock tree script took only macro pins on ``core_clk`` off the net, so after the change it would have found none and left the gates to the tree builder as ordinary sinks
     - low
     - ``qrd.sv`` passes ``scan_en`` and the registered reset to the eight wrappers; ``flow/clock_tree.tcl`` takes the gates' clock pins off ``core_clk`` (and stops if a macro pin is still on it) and hangs each gate one level above the leaves at its macro
     - the clock tree log and ``make check-clock``, which list each gate's driving net, its distance to the macro pin and the pin's arrival
   * - DR-28
     - The plan's standard-cell groups (10.6 + 15.6 + 4.0 + 1.2 mW) did not add up to 30.2 mW, because leakage is counted within the flip-flop, logic and clock groups
     - low
     - Leakage is stated as part of the groups
     - the release 1.1 run record quotes the sign-off power groups, which add up to the total
   * - DR-29
     - Area recovery in the frozen outline lowers the starting utilization below the 52% at which the outline was derived, to the floorplan check's lower bound
     - medium
     - The outline stays frozen; the lower utilization is the expected result, and ``make check-floorplan`` keeps only its upper bound (a netlist too large for the outline)
     - ``make check-floorplan`` on the release 1.1 netlist, still seen to fail on another outline and on an oversized netlist
   * - DR-30
     - The burst position ``position_q`` is 16 bits and wraps under ``tone_count`` 0, so a first-of-burst flag taken from position zero would mark tone 65,537 after reset, about 6 ms into the stream
     - high
     - A one-bit register in ``qrd_in`` records an open burst; the flag is raised where a configuration takes effect or no burst is open (Tones and configuration). Release 1.2 made it as a functional ECO; release 1.3 applies that RTL patch to ``rtl/`` exactly, an RTL change after freeze with release 1.2's ECO as its reason (RTL freeze)
     - long run ``soak_wrap`` under ``tone_count`` 0 (tone 65,537 has no flag) and bench ``burst_start``, patched in release 1.2 and in the main bench from release 1.3; ``make check-first-of-burst-bug``
   * - DR-31
     - Trailer bit 10 reaches the output memories' ``wdata_in`` through no register, so a patch of the new registers' cones alone leaves the pins on the gate that drives zero, and the sweep then removes the new registers as unread
     - high
     - Every compare point whose function changes is a patch endpoint, ``wdata_in[10]`` of both output memories included, driven ahead of their existing hold buffers (Functional ECO)
     - sign-off ``equiv`` of ``qrd_eco1`` (the ECO netlist against the resynthesized patched RTL), ``gatesim`` of ``qrd_eco1`` and the patched bench
   * - DR-32
     - The nearest leaf clock net of a new register can be behind one of the RTL's clock gates, which would miss the context write while the gate is shut
     - medium
     - Each new register takes the clock net of its twin (``context_end_of_burst[k]``, ``out_end_of_burst``), never the nearest leaf
     - sign-off ``equiv`` of ``qrd_eco1`` (clocks compared register by register), patched bench ``reset`` and ``burst_start``
   * - DR-33
     - The frozen layout's exceptions named only the new registers, but the gate that drove zero into bit 10 loses its only load and is removed, which the frozen check counts on placement
     - medium
     - The ECO stage lists every added register and removed cell with its reason, and the configuration's exceptions are that list
     - sign-off ``frozen`` of ``qrd_eco1`` and ``make check-eco1-list`` in release 1.2; ``make check-eco-list`` on its small case from release 1.3 (seen to fail on a configuration without one exception)
   * - DR-34
     - A patch that copies whole cones back to register outputs duplicates the start decode, the configuration tag compare and the context enables, about 88 cells against 60 allowed
     - medium
     - The cones are cut at database nets that carry the same function, found by signatures and proven over their support, not by name (Functional ECO)
     - sign-off goal ``cells_added`` of ``qrd_eco1``; the release 1.2 run record counts the patch by kind
   * - DR-35
     - Spare flip-flops with the clock tied low and left off the chains give each chain about eleven flip-flops that never shift, or 90 scan flip-flops that ``scan_en`` does not reach, and ``check_setup`` reports each tied clock pin as unclocked, which stops ``make place``
     - high
     - Spare flip-flops are ordinary sinks of the ungated clock and ordinary links of the chains, with only their data input tied low; until the stitch their scan input reads their own output, because an open one is an unconstrained endpoint (Spare cells)
     - ``make place`` (the mode check runs ``check_setup`` on the placed design, in CI and in ``make signoff``; it failed on the 90 open scan inputs of a first version), ``make check-scan-shift`` and ``make check-floorplan`` on the release 1.3 layout; no check of the flow reports the tied data pins, so no filter is needed
   * - DR-36
     - The tie fanout repair at detailed placement replaces each tied pin's tie cell, which would add about 1,200 tie cells off the spare list and delete the 90 listed ones; a dont_touch flip-flop stops the clock tree builder
     - medium
     - Spare gates, tie cells and tie nets are dont_touch, spare flip-flops are fixed only; the list written when the spares are made is compared after every later stage, which stops on any change (Spare cells)
     - the comparison in each layout stage from ``4_detail_place`` to ``final``, and ``make check-spares``, which fails on a copy with ``spare_00_nand1`` moved by one site
   * - DR-37
     - Release 1.2's patch used AO32, OA332, OA211, OAI21 and OR2 cells and an SLVT AO32x2 as memory-pin driver, none of which a metal-only change can add, resize or move to another Vt
     - medium
     - The island gates are LVT, one buffer in each island is the SLVT ``BUFx4f`` for a pair of memory pins, and mapping a patch onto NAND, NOR, AOI22, OAI22 and inverters is the next ECO's work (Spare cells)
     - ``make spare-report`` (kind, Vt, place and clock leaf of every spare) and the spare table in ``integration.rst``
   * - DR-38
     - After the fold, the ECO tools apply ``eco/rtl.patch`` to a copy of ``rtl/`` that already holds the change, so even the patch search's check on its small pair stops with "does not apply"
     - medium
     - The patch source, expected compare points, twin rules and sign-off configuration are settings of ``flow/functional_eco.mk``, and the tools' own checks read only ``tests/cases``
     - ``make check-eco-patch`` and ``make check-eco-list`` in CI and in ``make signoff`` on the release 1.3 commit
   * - DR-39
     - The nine crowded edges came from an intermediate netlist; release 1.1's released layout left four tracks in the reserve over that corner, so an allowance of five passes the corner unchanged
     - low
     - The allowance is zero, so global routing stops on any overflow, and the crossbar between the column memories is held to 50% density during global placement (Scan, clock tree and routing); the corner's edges are counted in the congestion reports before and after
     - ``make route`` of release 1.3 (no overflow), and the congestion counts in the release 1.3 run record
   * - DR-40
     - Gating the configuration take and the drop term changes the next state of all 64 bits of the configuration entries, their 32 tag bits, the 2-bit count and the 16-bit dropped-packet counter (114 compare points); a copy of each changed register's cone needs over a hundred gates against the 32 gates of the four islands beside the input buffer, and the release 1.2 patch search also stops on the 90 spare flip-flops, compare points that only the database has
     - high
     - The patch re-drives only the database nets whose function alone changes (the configuration take and the drop term ahead of the buffer that carries it across the block), found by function, from patch logic that holds only the zero test, the sign bit and the merges (20 gates in spare kinds); every changed compare point must then equal the reference netlist, and the unused spare flip-flops are left out of that comparison; the patch is counted by kind against the near islands before any layout (Metal-only ECO)
     - sign-off ``equiv`` of ``qrd_eco2`` against the resynthesized patched RTL, the patch search's own proof of all 8,341 compare points, ``make check-metal-eco-kinds`` (seen to fail on a patch with an AND2), the patch by kind and island in the release 1.4 run record, and the ``frozen`` figures (no cell added)
   * - DR-41
     - The release 1.2 layout stages remove and place fill, destroy swept cells, route the whole database again and end with the post-route repair, which adds hold buffers below its 9 ps margin while the base reads +8.8 ps at FF; the router also moves neighbouring wires and clock trunks whatever their FIXED or dont_touch setting, and a re-driven net that crosses the block would lose its whole wire
     - medium
     - The metal-only ECO has stages of its own: the rewiring stage edits connections only (used spares and their tie nets lose dont_touch for it and get it back after), fill and every base cell stay, the changed nets alone are routed on M2 to M5 in a scratch session from the DEF with every other net held as special wiring and spliced back, the drop term changes ahead of the buffer that drives the crossing net, and the timing repair is replaced by a check whose fixes may use spares only (Metal-only ECO)
     - sign-off ``frozen`` of ``qrd_eco2`` with ``base_layers``, ``clock_tree`` and the held layers V5 to M9, with no exception; ``make check-metal-eco-spares`` (seen to fail on a used spare that moved) and the held-wiring check of the routing stage
   * - DR-42
     - Release 1.4's sign-off moved to 833 ps leaves 1,310 endpoints short: the lane rotators (953, -84 ps) and the angle unit (135, -73 ps), but also the output unit's norm squares, the multiply-accumulate products, the sequencer's program decode, the column memories' write masks and the register-file word gates' test enable from ``scan_en``, which a remedy aimed at the CORDICs alone does not reach
     - high
     - Every short endpoint is grouped with its cause and given a remedy there: the arithmetic from the fast grade's synthesis settings, the program decode and the write masks restructured in the RTL without moving the program, and the clock gates' test enable on a tree of its own from the south pin (Speed grades)
     - ``make timing-groups`` and the placed and routed group tables before and after each remedy in ``runs/2026-12-20-speed-grade.rst``; sign-off ``slack`` of ``qrd_1g2`` (+15.5 ps at SS, no group short)
   * - DR-43
     - One micro-rotation a stage makes the CORDIC latency 16 cycles instead of 9 and holds each factor frame at least 201 cycles (250 with the angle unit), above the 192 that two frames in the 48-word register file allow
     - high
     - No CORDIC stage boundary moves and no multiply-accumulate stage is added, so the static program is unchanged (Speed grades)
     - ``make check-program`` and ``make check-schedule`` (frame held 187 cycles, loop 18), bench ``workload`` (96 cycles) on both grades' sign-off
   * - DR-44
     - Read selects beside each lane would need all 1,536 stored bits there, about 330 mm of new wire under a global route with no overflow allowance, for a gain of 2 ps by the flow's report and none by sign-off's
     - medium
     - The selects stay beside the storage as DR-11 placed them; the reads take the flow's sizing and Vt repair on the select path (Speed grades)
     - ``make check-regfile-final`` of ``qrd_1g2`` at SS and FF with no exception (reads +96.6 ps at SS, writes' hold +9.2 ps at FF)
   * - DR-45
     - The frozen core stops above 54% starting utilization, about 60,800 cells; the planned 62,000 does not fit, and a carry structure written in the RTL for both grades would take ``qrd`` to about 58,700 cells against its 56,000
     - medium
     - ``qrd_1g2`` has a goal of 60,000 synthesized cells, and its arithmetic comes from synthesis settings of its own grade file (its synthesis clock and a wire price), so ``qrd``'s netlist does not change with them (Speed grades)
     - sign-off ``goals`` of both levels (``qrd`` 54,445 and ``qrd_1g2`` 56,701 cells) and the utilization check of ``make check-floorplan``
   * - DR-46
     - Both limits files bound ``scan_en`` and ``core_rst_n`` in ``func`` but matched ``scan_in*`` and ``scan_out*`` only in the driver and load entry, so a constraint of 0 ps on them passed
     - low
     - Both limits files bind the scan ports in ``func`` at the control budget, 470 ps and 417 ps, and the constraints time them with ``control_budget`` from the grade file (Speed grades)
     - sign-off ``sdc`` of ``qrd`` and ``qrd_1g2``
   * - DR-47
     - The first outline of the compact derivative was sized from the plan's cell estimate: release 1.5's netlist (7,617.5 um2 of cells and 2,059.9 um2 of macros) fills 58.5% of its 16,348 um2 core, 6.5 points over the 52% starting utilization, and the floorplan stage stops above 54%
     - high
     - The outline is derived again by the specification's rule from release 1.5's netlist: 410 rows of 3,115 sites, a die of 172.53 x 115.02 um (19,844 um2) at 52.0% (Compact derivative)
     - the floorplan stage's utilization line and stop, ``make check-floorplan`` of ``qrd_compact`` on both bounds, sign-off ``goals`` (die area 19,840 to 19,850 um2)
   * - DR-48
     - The compact level kept ``qrd``'s placement density of 0.56; in the first outline the cells after the scan swap take 60.0% of the area left by the macros, halos, taps and strips, so global placement stops on a target below the design's density, and ``qrd`` placed at 0.62 once overflowed global routing by 157 tracks
     - medium
     - Density, halos, hold-buffer strips, corner caps and column gap are settings of the level's own file, each confirmed by placement and global routing: 0.54 leaves no crowded edge of the probe between the column memories where 0.56 leaves four (Compact derivative)
     - ``make place`` of ``qrd_compact`` in CI, ``make route`` with no overflow, and the trial table of ``runs/2026-12-21-compact.rst``
   * - DR-49
     - The project's checks did not serve a second outline: the floorplan check's bad copy edited the die in the shared settings, which the level's file overrides, so the bad copy passed; the abstract check compared every level with release 1.2's table; the pin script put the east pins at x 176.538, outside the new die
     - medium
     - The level has a generated pin script (``scripts/level_pins.py``) and its own abstract table; ``make check-abstract`` takes each level's table and compares ``qrd_compact``'s edges, layers and pin order with ``qrd``'s; the bad outline is appended after the level's file (Compact derivative)
     - ``make check-floorplan`` and ``make check-abstract`` of every level, each seen to fail on its bad copies (another outline; a pin out of order along its edge; a pin on another edge), and ``make check-level-pins``
   * - DR-50
     - The plan spread the routing demand over the die, but the column memories block M2 to M4 and the east-west routes pass in the band between the north and south pairs; after snapping to rows that band is 54.7 um against ``qrd``'s 57.3 um, so an edge that ``qrd``'s probe shows at 65% of its tracks would rise to about 68%
     - medium
     - The band is given from snapped positions, and the level is judged by global routing at its own density with no overflow allowance and by the congestion probe's edges over the band, against ``qrd``'s (Compact derivative)
     - ``make route`` and ``make congestion-probe`` of ``qrd_compact`` (band and corner windows), with ``qrd``'s counts beside them in ``runs/2026-12-21-compact.rst``
   * - DR-51
     - The clock check bounded the memory pins only: its flop bound stayed at 30 ps off the mean with no bound on the spread, and sign-off ``clocks`` allows 41.7 ps at 833 ps, so release 1.6's ``qrd_1g2`` tree (a leaf at +26.4 ps, a spread of 37.2 ps) would pass both while missing the 25 ps spread and 20 ps port-register skew
     - high
     - ``make check-clock`` holds every flop within 20 ps of the mean at SS and FF, the spread at SS within 25 ps and each memory clock pin within 15 ps (Clock tree)
     - ``make check-clock`` on the final layout of every level, with the flop and spread bounds caught on the copy whose gated branch is driven by the smallest buffer
   * - DR-52
     - A bad copy with the gates moved to the latest ordinary branch need not fail a 15 ps bound: with no gates loading the late branches such a memory lands about 5 ps after the mean
     - medium
     - The memory-pin bound is tried on the weak gate copy, whose offset does not depend on the tree (Clock tree)
     - ``make check-clock``: the weak gate copy caught at about +140 ps on every level
   * - DR-53
     - Branches ranked at the clock stage's start see an ideal clock, so every branch reads the same arrival and nearest-first repeats release 1.6's choice; the bare tree also misled by 15 ps or more, because the gates' load and the resizing moved the late branches
     - medium
     - The stage propagates the clock and estimates the tree's wires before the choice, judges each branch with the gates hung and its driver sized, and stops naming the memory when all arrivals are equal or no free branch lies in the window (Clock tree)
     - the clock stage's log (each memory's branch, distance, driver size and arrivals before and after), and ``make check-clock`` on every level
   * - DR-54
     - Views and flat timing could not agree while the flat run counted budgets from a register pin: that register sits inside one carrier, whose port paths then get clock-path credit for the top's tree and most of the instance's, worth up to 26 ps at SS, which the other carriers and the views cannot get
     - high
     - Both the flat run and the views in the top count budgets from numbers at each corner, the late mean flop arrival of the four instances for input max and output min and the early one for input min and output max, with no reference pin; clock reconvergence pessimism removal stays on for paths inside the instances and for the joins (Flat timing of four instances)
     - ``make flat-top``: every port path's slack with the views within 3 ps of its flat slack on all four carriers at SS and FF in both modes, on every level (largest 1.14 ps, ``runs/2026-12-21-flat-top.rst``); the bad copy with the views of the other corner
   * - DR-55
     - A shared ``scan_en`` got the whole block budget at the top port, although the net spans the column: the block's ``scan_en`` paths keep about 40 to 54 ps of their budget, while a driver into the column's load alone adds about 100 ps at SS
     - high
     - Every top port is budgeted at the block's budget less the top net's delay to the instance pins, measured through the views at the same corner and reported as the top's share; the top buffers its long nets and brings ``scan_en`` in midway up the column (Flat timing of four instances)
     - ``make flat-top``: each carrier's arrival at its ``scan_en`` pin and the worst ``scan_en`` slack inside it, and the top's share of every budget; the far instance's ``scan_en`` arrives 367 to 378 ps after the port at SS
   * - DR-56
     - Hold inside an instance cannot move in the flat run, so the flat run could not settle the 4 to 6 ps figure; against sign-off's own figures (which read via resistances the hand-off SPEF lacks) the comparison would print a small gain and could never fail
     - medium
     - The paths inside each instance are compared with the same level timed alone on the same hand-off SPEF, within 0.5 ps at each corner and mode, with gate inputs timed one by one as sign-off times them; the 6 ps margin keeps its basis, and the specification records what the trial top moved (Flat timing of four instances, Post-route ECO and hold margin)
     - ``make flat-top``: inside against alone on every level within 0.04 ps; the bad copy with clock reconvergence pessimism removal off
   * - DR-57
     - A 50 ps clock copy could not make a join miss hold: a join keeps well over 40 ps at FF, and a delay put on ``u_carrier0``, which only launches, adds hold; such a copy would only be caught by the spread and annotation bounds
     - medium
     - The join copy delays ``u_carrier3``, which only captures, by the clean run's worst join hold at FF plus 20 ps, with the added nets annotated, and each copy must show its own bound's failure line (Flat timing of four instances)
     - ``make flat-top-bad``: the five copies (annotation, clock between instances, join, inside against alone, views against flat), each caught by its own bound, the other bounds it breaks listed
   * - DR-58
     - The register-file check grouped the paths from and to the storage flip-flops only, so the paths from the sequencer's write enables and addresses through the decode to the 48 word clock gates' enables were in neither group, the timed-writes count counted data pins, and an exception that reached only a gate enable passed; taking an exception back also took its points out of the path groups, so even a false path to a storage flip-flop left the groups' figures unchanged
     - medium
     - The write group holds the gates' enable pins beside the data pins; the check counts the gates with a timed enable, compares every endpoint's slack of both groups with and without each exception, setting the groups again after each change, and also fails an exception whose own points carry a path that starts at a storage flip-flop or ends in the write group, which finds one on a path that is not the worst to its endpoint (Register file)
     - ``make check-regfile`` and ``make check-regfile-final`` of every level, each seen to fail on a false path and on a two-cycle multicycle path to one gate's enable, both of which the earlier check passed, and on a setup false path from a write-address register to one storage data pin, which a comparison of slacks alone passed
   * - DR-59
     - The SLVT share was judged on the placed design only, before the clock tree's, the global route's and the post-route ECO's cell changes
     - low
     - ``make check-slvt-final`` judges each level's final DEF in ``make signoff`` (Timing budget)
     - ``make check-slvt`` and ``make check-slvt-final`` of every level, each seen to fail on a copy of its DEF with cells turned to SLVT until the share first exceeds 32%
