Goosander-QRD specification
===========================

Goosander-QRD (``qrd``) is the square-root MMSE QR preprocessor of a 4x4 MIMO
detector. For every 4x4 complex channel estimate H it returns the normalized
inverse square-root factor F, upper triangular in detection order, the unitary
factor Qa that the successive-cancellation detector applies to the received vector,
and the layer detection order. It follows the square-root algorithm of Khan, Arslan,
Thompson and Erdogan, "Enhanced Dual Strategy based VLSI Architecture for Computing
Pseudo Inverse of Channel Matrix in a MIMO Wireless System", sections 2 and 3: four
row updates of a pre-array, each with a multiply-accumulate, a phase step and a
pairwise zeroing tree, followed by an ordered re-triangularization. The block is one
flat level clocked by ``core_clk`` at 940 ps (1.064 GHz) in ASAP7 and sustains one
decomposition every 96 cycles. Its ports and packet formats are in
``interface.rst``.

Algorithm
---------

Normalized factor
~~~~~~~~~~~~~~~~~

With noise term alpha, the square-root algorithm computes P^(1/2), a square root of
P = (alpha I + H* H)^(-1), together with Qa, the top block of the unitary factor Q of
the augmented matrix [H; sqrt(alpha) I]. The block works on the normalized factor
F = sqrt(alpha) P^(1/2). F starts as the identity for every noise term, its singular
values are at most one, and Qa = H F / sqrt(alpha). The detector knows alpha and
applies 1/sqrt(alpha) itself. Working on F keeps every leader below the norm of its
channel row and every entry of F and Qa within one, so nothing saturates for any
noise term, in exact arithmetic. In fixed point a row close to norm 8 can still
saturate a leader, and an entry of F can exceed one by tens of units, most often for
a layer whose column of H is weak against sqrt(alpha), as in the reference model.

Row updates
~~~~~~~~~~~

Update i (i = 1 to 4) works on a pre-array of five columns (0 to 4) and nine rows: a
leader row, the four rows of F and the four rows of Qa. Rows of F are indexed by
layer, rows of Qa by receive antenna. Before the update, column 0 holds sqrt(alpha)
in the leader row, zero in the rows of F and -e_i in the rows of Qa (-1 in row i,
zero elsewhere). Column 0 is discarded after the update. F starts as the identity
and Qa as zero.

Every operation below is a column rotation applied to all nine rows. The leader
row steers it, and the other rows follow. Rows are independent under column
rotations, so scaling the leader row by sqrt(alpha) leaves every angle unchanged.

1. The multiply-accumulate forms the leader row h = H_i F (columns 1 to 4).
2. Phase step: the angle unit vectors each leader h_j (j = 1 to 4) into its magnitude
   m_j. A lane turns every follower of column j by the same angle, which multiplies
   the column by exp(-i arg h_j).
3. Zeroing tree, in three rotation steps. Each step rotates a pair of columns
   (keep, zero) so that the leader in the zero column becomes zero and the magnitude
   moves into the keep column.

   - (2, 1) with leaders (m_2, m_1) giving b, and (4, 3) with leaders (m_4, m_3) giving a
   - (4, 2) with leaders (a, b) giving l
   - (0, 4) with leaders (sqrt(alpha), l). Only column 4 of the followers is kept.

The tree mixes columns that a sequential order would keep apart, so F is full after
the four updates.

Ordered re-triangularization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order unit picks the layers one by one. In step s (s = 1 to 3) it computes, for
every layer r not yet picked, the row norm N_r = sum over columns j = 1 to 5-s of
re(F[r][j])^2 + im(F[r][j])^2, exactly. The layer with the smallest norm is picked,
the lowest layer index winning a tie. Its row is the leader row of step s, and the
rows of the layers not yet picked and all four rows of Qa are the followers.

========  ======================================  =====================================
Step      Rotations (keep, zero)                  Result in the leader row
========  ======================================  =====================================
1         phase on columns 1 to 4, (2, 1) and     column 4, into which the layer's row
          (4, 3), then (4, 2)                     is zeroed
2         phase on columns 1 to 3, (2, 1), then   column 3
          (3, 2)
3         phase on columns 1 and 2, (2, 1)        column 2
4         phase on column 1 (the last layer)      column 1
========  ======================================  =====================================

The leader row is not rotated by a lane. After its step it holds zero in the zeroed
columns and the angle unit's last magnitude in its result column, so the diagonal
of F is real and not negative. In step (3, 2) the leaders are m_3 and the result b
of step (2, 1). The first layer picked is detected first, so F is upper triangular
when its rows are listed from the last layer picked to the first, and the order
field of the trailer lists the layers in the order picked. The relation
Qa = H F / sqrt(alpha) holds throughout, because Qa's rows follow every rotation.

Fixed-point operations
~~~~~~~~~~~~~~~~~~~~~~

Every stored value is Q4.12. The reference model in ``model/`` performs exactly the
operations below in exactly this order, so that the RTL and the model agree bit for
bit. The notation x >>> k is an arithmetic right shift (rounding toward minus
infinity), and sat16 clamps to -32768 to 32767.

Multiply-accumulate
  Each leader h_j is the sum over k of H_i[k] F[k][j], formed with full-precision
  products (Q8.24) and a full-precision sum. The sum is rounded once:
  sat16((sum + 2048) >>> 12), separately for the real and imaginary parts. The
  three-multiplier form (k1 = c(a+b), k2 = a(d-c), k3 = b(c+d), real k1 - k3,
  imaginary k1 + k2) gives the same integers as the four-multiplier form.

Quadrant turn
  A vectoring with x < 0 first turns its input by 90 degrees: with y >= 0,
  (x, y) becomes (y, -x), and otherwise (-y, x). The two quadrant bits (turn and
  which way) travel with the micro-rotation directions. A rotation applies the same
  turn to its own input.

CORDIC
  Both kinds run on 18 bits (Q6.12) with 14 micro-rotations, i = 0 to 13. In a
  vectoring, d_i = 1 when y >= 0. With d_i = 1, x becomes x + (y >>> i) and y becomes
  y - (x >>> i); with d_i = 0, x - (y >>> i) and y + (x >>> i). Both updates use the
  values from before the micro-rotation. A rotation applies the 14 directions of its
  vectoring.

Gain correction
  Every CORDIC output v is corrected by sat16((v * 39797 + 32768) >>> 16), which is a
  multiplication by 0.60725, rounded half up at the Q4.12 point and saturated.

Rotating a complex follower
  In a phase step the follower (re, im) is rotated as (x, y). In a tree step the
  real parts of the (keep, zero) pair are rotated as (x, y), and so are the imaginary
  parts, with the same directions. The vectoring of a tree step takes the leaders
  as (x, y) = (keep, zero).

Row norms
  Sums of squares of the Q4.12 parts, kept whole (34 bits) and never rounded.

Rows and entries that are known to be zero are skipped in the hardware. Rotating
zeros gives exact zeros, so skipping changes no result, and the model can compute
every entry.

Accuracy
~~~~~~~~

A double-precision reference performs the same steps in the same order with exact
rotations, following the detection order of the fixed-point result. The table below
gives the errors of F and Qa against it, in units of 2^-12, to which the testbench
holds its runs, for channels with independent Gaussian real and imaginary parts of
unit variance (rows whose norm reaches 8 excluded). Each figure is the largest error
seen over 20,000 channels at each end of a range, with some margin. The table is no
bound: rare Gaussian channels exceed it, with F errors of over 600 units at
sqrt(alpha) = 1/32 and at 1/128; the results are still bit-exact to the reference
model.

==================  ==================  ==================
sqrt(alpha)         F, largest error    Qa, largest error
==================  ==================  ==================
1 and above         96                  128
1/4 to 1            192                 640
1/32 to 1/4         384                 not bounded
1/128 to 1/32       512                 not bounded
==================  ==================  ==================

At high SNR the entries of F are small, so Q4.12 leaves them few significant bits,
and the rotation angles that mix the columns of Qa are taken from leaders of a few
bits. Below sqrt(alpha) = 1/4 the error in Qa reaches thousands of units, and
below 1/32 the size of its entries, so the output is then only bit-exact to the
reference model and is not an accurate MMSE factor. The order agrees with the double-precision order whenever the two
smallest norms in a step differ by more than 2^-6 in F's units.

Architecture
------------

========================================  ==================  ====================================================
Unit                                      Module              Work
========================================  ==================  ====================================================
Input stream and configuration decode     ``qrd_in``          parses packets, writes tones to the input
                                                              memories, keeps the configuration FIFO and
                                                              the burst count
Sequencer                                 ``qrd_seq``         starts decompositions at frame boundaries and plays
                                                              the static program
Multiply-accumulate                       ``qrd_mac``         one complex product a cycle with three real
                                                              multipliers, one leader sum at a time
Angle unit                                ``qrd_angle``       vectoring CORDIC, one leader a cycle
Rotation lanes (``LANES`` = 3)            ``qrd_lane``,       rotate one row a cycle in a tree step, or two
                                          ``qrd_rotator``     entries of one column in a phase step
Register file                             ``qrd_regfile``     48 words of 32 bits in flip-flops, eight 48:1 read
                                                              selects, four write ports
Routing                                   ``qrd_route``       write-back data selects and the operands of the MAC
                                                              and the angle unit
Order and output                          ``qrd_out``         row norms, order, packet assembly, output buffer and
                                                              register slice
SRAM wrapper                              ``qrd_sram_1r1w``   one 1R1W macro, with a clock gate
                                                              (``ICGx8DC_ASAP7_75t_L``) on each of its clock pins
Clock gate wrapper                        ``qrd_clock_gate``  ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``,
                                                              forced on during reset
========================================  ==================  ====================================================

Tones and configuration
~~~~~~~~~~~~~~~~~~~~~~~

The input unit writes every tone into the next of 32 input slots as it arrives and
keeps one flag a slot, set at the tone's last beat when the tone was malformed. A
decomposition takes the flag, the sequence number and the settings into its context
at its start. While the flag is set, the MAC's operand select gives zero for every
entry of H, so the program runs on H = 0 unchanged, and the flag becomes the
trailer's ``invalid`` bit. The configuration FIFO holds ``sqrt_alpha`` and
``tone_count`` for each entry, and a counter of the tones started since the entry in
force gives the end-of-burst flag at each multiple of ``tone_count``. It returns to
zero when a new entry takes force.

Release 1.4 drops a configuration beat whose ``sqrt_alpha`` is zero or has bit 15 set
(``interface.rst``). The zero test and the sign bit are taken as the beat enters the
input buffer and kept in a flag beside each buffer entry, because the head's data
reaches the take logic too late for the test. The beat is held at the head of the
buffer until the configuration FIFO has room, exactly as a kept beat is, because the
ready logic is unchanged. In the cycle in which it is taken, the flag keeps it out of
the FIFO, so it neither fills nor replaces an entry and never reaches the burst count
or the ``first_of_burst`` register. The drop is registered and reaches the
dropped-packet counter one cycle later, both as an increment and in the value that a
trailer's take of the count leaves behind. No dropped packet of several beats can end
in that cycle, so the two never meet.

The trailer's ``first_of_burst`` bit (``interface.rst``) is the block's behaviour
from release 1.3 on. Release 1.2 added it as a functional ECO, and release 1.3 has
it in the RTL. A one-bit
register in ``qrd_in`` records that a burst is open. Reset clears it, every start sets
it, and a start that ends a burst clears it again. A start carries the flag where a
configuration entry takes force or no burst is open. The flag cannot come from the
burst position, because that 16-bit count wraps under ``tone_count`` 0 and would mark
tone 65,537 (DR-30). The flag is stored in the context beside ``end_of_burst``, in one
register for each of the eight contexts, registered on the output write path beside
``out_end_of_burst`` and placed at bit 10 of the trailer word, which goes to the output
memories' write data through no further register (DR-31).

Memories
~~~~~~~~

====================================  ======================  ==========================================================
Memory                                Macro                   Contents
====================================  ======================  ==========================================================
``u_in_mem0``, ``u_in_mem1``          ``fakeregfile_128x64``  tone n in memory n mod 2, words 8 (n/2 mod 16) + beat
``u_col_mem0`` to ``u_col_mem3``      ``fakeregfile_64x64``   column j+1 of Qa, and of F after update 4
``u_out_mem0``, ``u_out_mem1``        ``fakeregfile_128x64``  packet n in memory n mod 2, words 16 (n/2 mod 8) + beat
====================================  ======================  ==========================================================

A decomposition in flight owns a context c, the index of its start frame modulo 8.
In column memory j, context c owns words 4c to 4c+3: Qa rows 1 and 2, Qa rows 3 and 4,
F rows of layers 0 and 1, and F rows of layers 2 and 3, the lower row in bits
[31:0]. Word 32 + c holds the angle unit's intermediate magnitude of column j+1
during re-triangularization. Every memory reads synchronously: data read in a cycle
was addressed in the cycle before. The design never reads and writes one address in
the same cycle.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each memory macro's Liberty charges 1.345 pJ on every rising and falling edge of
``rclk`` and of ``wclk``, 5.7 mW a macro at 1.064 GHz if both pins see every clock,
although the program uses a column memory in about half of the 96 slots, an input
memory in about a quarter and an output memory in under a tenth. The wrapper
``qrd_sram_1r1w`` therefore drives each clock pin through a clock gate of its own:
``rclk`` is opened by ``read_enable`` and ``wclk`` by ``write_enable``. Both gates
take ``scan_en`` on their test enable and are forced open while the registered reset
is asserted, as every other gate of the block, so ``qrd.sv`` passes ``scan_en`` and
the registered reset to the eight wrapper instances.

The outputs cannot change. The macro acts at a rising edge of ``rclk`` only when
``ren_in`` is high, and at a rising edge of ``wclk`` only when ``wen_in`` is high;
otherwise its output and contents hold. Each gate latches the same enable that the
macro samples, in the low phase before the edge, so it passes exactly the edges at
which the macro acts and removes only edges that the macro ignores. A macro whose
read gate is shut sees no edge and holds ``rdata_out``, as it did with ``ren_in``
low and the clock running; the enables still reach ``ren_in`` and ``wen_in``. In
reset and in scan shift the gates are open, as the ungated clock was. The locked
bench, the four-state runs, the long runs, the gate-level runs and the equivalence
jobs run unchanged on the gated design.

The gate drives one 25 fF macro clock pin within the macro's 227 ps input
transition. ``ICGx1_ASAP7_75t_R``, the cell of ``qrd_clock_gate``, gives about
357 ps of transition and 184 ps of delay there at SS (Liberty, 40 ps input
transition), so the wrapper instantiates ``ICGx8DC_ASAP7_75t_L`` (41 ps and 36 ps),
which synthesis and repair keep as written. Its delay is close to the clock buffer
that fed each macro in release 1.0, so the macro clock pins stay within a few tens of
picoseconds of the flip-flops' mean arrival (see Scan, clock tree and routing).
``ICGx4_ASAP7_75t_R`` was tried first: at 70 to 88 ps of delay it put the macro pins
36 to 65 ps after the flip-flops' mean at SS.

Register file
~~~~~~~~~~~~~

Words 0 to 15 and 16 to 31 are the two factor frames, which hold F during the four
row updates (F[r][j] in word 16f + 4r + j - 1, frame f = c mod 2). Words 32 to 47 are
four leader slots of four words (slot c mod 4), which take the MAC's leaders h_j and
then the angle unit's magnitudes m_j. A word written in one cycle is read in the
next, so no read select is pipelined. Read ports 2L and 2L+1 belong to lane L, port 6
to the MAC and port 7 to the angle unit. Each word has its own clock gate, opened by
a write: the gate's enable is the decode of the four write ports' enables and
addresses, so a write is timed in two halves, the data to the storage flip-flops and
the enable to the word's gate, which is clocked ahead of them. The register-file check
holds both halves and the reads to no violation and no exception at SS and FF.

Lanes and angle unit
~~~~~~~~~~~~~~~~~~~~

The angle unit vectors one leader a cycle. Its operands come from read port 7, a
column memory, its own magnitude in the cycle that it appears, the MAC's result in
the cycle that it appears, or ``sqrt_alpha``. A tree vectoring takes one leader
from a hold register that is loaded up to four cycles before it starts. Stage k of
the angle unit sends its two direction bits (stage 0 the two quadrant bits) to
every lane through one forwarding register.

A pass of a lane is the set of follower rows that one vectoring steers. Two cycles
after the vectoring starts, the lanes that carry its rows load its directions into
one of four tagged register sets, stage by stage. Every row carries a tag, so the
rows of up to four passes can interleave on a lane. A lane operand is a register
file port, a column memory half, a constant (0, 1 or -1), or the upper half of the
word read for the row before. The last lets rows 2w and 2w+1 of Qa share one read,
and their results are written back together one cycle later.

Order and output
~~~~~~~~~~~~~~~~

The order unit has its own two squarers. It reads F's entries from the column
memories, sums each row, and keeps the smallest norm and its position for each
context modulo 4. At the last row of a step it passes the pick to the sequencer,
which moves the picked layer to the leader position of the context's order and
keeps the others in their order. Rows are then addressed by position. The packet is
assembled from the column memories into an output memory at the end of the program
and leaves through a three-word buffer and the output register slice.

Schedule
--------

A free-running counter divides time into frames of 96 cycles. At the last cycle of
a frame a decomposition starts if a whole tone waits and fewer than 16 packets
are in flight or waiting in the output memories. Every decomposition then plays the
same program, so two decompositions never meet on a unit, port or memory, and
nothing stalls mid-program. The program is made by ``scripts/schedule.py``, which
places every operation at its earliest cycle whose resources are free modulo 96,
and is folded into 96 rows for each unit. A row drives that unit's controls in the
next cycle. Rows read the context of their own decomposition for the frame, slot,
order and ``sqrt_alpha``.

======================  ====================================  =====================
Latency                 From                                  To
======================  ====================================  =====================
9 cycles                read cycle of a CORDIC operand        its result written
7 cycles                read of the last MAC term             the leader written
3 cycles                read of the last norm term            the order compare
1 cycle                 register file write                   first read
2 cycles                column memory write                   first data read
======================  ====================================  =====================

The program (seed 93) takes 418 cycles, so five decompositions are in flight.
``scripts/check_schedule.py`` proves the following of it:

=====================================  ===============  =============
Property                               Value            Bound
=====================================  ===============  =============
Factor frame held (first write to      cycles 20 to     192
last read)                             207, 187
Leader slot held                       188 cycles       384
Order record held                      135 cycles       384
Leader read to first rotated write     18 cycles        40
Program length                         418 cycles       768 (8 contexts)
=====================================  ===============  =============

Resources used by one decomposition, which is what every 96 cycles carry:

=============================  =======  ==========
Resource                       Used     Capacity
=============================  =======  ==========
Lane row slots                 196      288
Angle unit vectorings          48       96
MAC terms                      48       96
Norm terms                     29       96
Register file writes           180      384
Column memory 2 reads, writes  57, 51   96, 96
Input and output memory words  48, 14   96, 96
=============================  =======  ==========

The tone's input slot is released at cycle 164, after its last read, and the
packet is complete at cycle 417. Four lanes cannot hold a 72-cycle frame: the factor
frame alone is held 187 cycles against 144, and the scheduler finds no placement.

Clocks, reset and modes
-----------------------

``core_clk`` is the only clock. ``core_rst_n`` is registered once, and the
registered reset clears control state only. Datapath and register file flip-flops
have no reset, because no operand comes from a word that the program has not
written. ``s_axis_tready`` and ``m_axis_tvalid`` also take the raw ``core_rst_n``.
Clock gates sit in front of each lane, the angle unit, the MAC, the norm datapath,
the output register slice, each register file word and each clock pin of the eight
memories, and every gate is open while reset is asserted.

======  ===========================  =================================================
Mode    SDC                          Case
======  ===========================  =================================================
func    ``constraints/func.sdc``     the grade's period (940 or 833 ps), ``scan_en``,
                                     reset and the scan ports timed at that period
shift   ``constraints/shift.sdc``    10 ns, ``scan_en`` = 1
======  ===========================  =================================================

Each SDC is one body for its mode, arranged by clock and interface, that reads its
period and port budgets from the grade file read before it (Speed grades).

Size and floorplan
------------------

Synthesis at SS gives about 62,000 cells, of which 6,900 are flip-flops, and
8,120 um2 of standard-cell area (``runs/trial_synthesis.rst``). The plan's estimate
of about 45,000 cells left out most of the register file's selects and the inverter
that follows most flip-flops, because the kit's scan flip-flops have only an
inverted output. The planned size of the block is therefore about 62,000
synthesized and 67,000 placed cells.

Release 1.1 recovers area in the same outline. Synthesis at its highest mapping
effort, building the netlist for two-state simulation (see below), gives 54,326
cells and 7,578 um2 of standard-cell area, against 60,827 cells at the default
effort on the same RTL and 61,747 in release 1.0; the 16 memory clock gates and
their enable gates add 32 cells. The planned size is therefore about 54,000
synthesized cells, and the starting utilization in the frozen core is 49.3%
instead of 52.1%. That is the expected result of area recovery on a frozen outline:
the outline stays as it is, and ``make check-floorplan`` judges only the upper bound
(DR-29).

The target of release 1.1 was 56,000 synthesized cells, to be reached by removing
the inverters that follow flip-flops. ``scripts/flop_inverters.py`` counts them in
the synthesized netlist. At the highest effort alone, 5,807 of the 6,977
flip-flops drove an inverter from their only output, QN, and 4,471 of these also
drove other cells from QN, so both the stored value and its complement were read.
Most readers of the stored value are the AND-OR cells (``AO32``, ``AO332``,
``AO221``) of the register file's read selects and the lanes' operand selects; most
direct readers of QN are the OR-AND cells (``OA332``) of other bits of the same
selects. Such an inverter can go only if all readers of the flip-flop take one
polarity. The kit's inverting AND-OR and OR-AND cells exist only in the weak ``xp``
sizes that the platform bars; allowing them removed 2,300 of these inverters but
gave more cells (62,631) and paths estimated 2.6 ns short. Allowing synthesis to let
registers store their complement left every register's polarity as it was, so sign-off's pairing of complemented registers was
never put to the test, and pricing reads of both values removed 1,000 of the
inverters but added other cells.

What reached the target was to drop the gates that synthesis keeps only so that a
four-state simulation of the netlist shows the values that the RTL's simulation
shows while its inputs or registers are unknown. The project simulates netlists in
two states from drawn start values and from all ones (sign-off ``gatesim``), and
proves them equal to the RTL on values 0 and 1 (equivalence jobs, sign-off
``equiv`` and ``rtl``), so those gates had no use. Without them the netlist has
54,326 cells, and 4,350 flip-flops drive an inverter, 3,496 of them with both values
read. A four-state simulation of the netlist may show unknowns after reset where
the RTL's shows values; the scan shift check, which runs four-state, loads every
flip-flop before it reads. ``tools/README.rst`` lists every setting tried with its
counts.

The core holds the standard cells and the 2,060 um2 of macros at the starting
utilization of 52%, so it is (8,120 + 2,060) / 0.52, about 19,600 um2. A 3:2 die
with a 2.16 um margin then measures about 177 x 118 um. At RTL freeze this
derivation gave the outline that is now fixed (see RTL freeze below):

======================= ======================================
Die                     176.58 x 117.72 um (20,787 um2)
Core                    3,190 sites x 420 rows, 172.26 x 113.40 um (19,534 um2), 2.16 um from each edge
======================= ======================================

``flow/settings.tcl`` holds the frozen die, and ``flow/floorplan.tcl`` fits the
rows and sites into it rather than sizing the die from the netlist. It stops when
the cells and macros of a netlist fill more than 54% of the frozen core, which is
the 52% starting utilization plus the two points that ``make check-floorplan``
allows. ``make check-floorplan`` prints the starting utilization next to the frozen
outline, notes a utilization more than two points below 52% without failing, and
fails on a netlist too large for the outline (seen on a netlist of twice the cells)
and on a die of any other size. Data flows from west to east:

- the input memories stand at the west edge, mirrored so that their pins (one long
  side, on M4) face east, and the output memories at the east edge with their pins
  facing west;
- the column memories stand in pairs at the north and south edges, 24 um apart and
  mirrored so that their pins face the register file in the middle of the die;
- from release 1.3 every signal pin stands where release 1.2 has it
  (``flow/pins.tcl``, generated by ``scripts/freeze_pins.py`` from release 1.2's final
  DEF), so that the new abstract drops into the top in place of the old one, and
  ``make check-abstract`` compares the two abstracts' outline and pins;
- every macro keeps a 1.08 um halo, and its pin side a soft blockage wide enough for
  two hold buffers a pin at half density;
- the input stream's pins sit in the middle of the west edge, the output stream's in
  the middle of the east edge, and clock, reset and scan pins in a 12 um window in
  the middle of the south edge.

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at
21.6 um that join M6 to M8, and M8 and M9 straps at 21.6 um that are the block's
supply pins. M5 straps at 2.16 um cover each SRAM, and M7 straps at 2.7 um over it
take its current straight up to M8, because its several milliwatts (see Power and
static drop) would otherwise cross up to 21.6 um of narrow M6 to the nearest core M7
strap. Signals use M2 to M7 over the
cells' M1 pins, and M8 and M9 carry power only.

Timing budget
-------------

With scan flip-flops at SS, 28 ps of setup uncertainty and the 5% derate, a stage
has about 720 ps of logic in RVT and 755 ps in LVT. A CORDIC stage is two chained
18-bit additions after a direction select, and the quadrant turn sits in the first
stage rather than in the read cycle, which follows the register file's 48:1 select.
A register file read (flip-flop, select, wire to the unit, setup) takes about 510
ps. The output stream leaves 330 ps inside the block and the input stream and reset
about 500 ps, so every input drives a flip-flop through at most one gate and every
output comes from a flip-flop. SLVT cells are kept for the paths that need them and
stay below 32% of all cells, judged on the placed design and again on the final
layout, after the clock tree, the repairs after global routing and the post-route ECO.

Power and static drop
---------------------

Power is judged at TT on the sustained workload, with the activity of the
workload run on the final netlist and extracted wires (sign-off ``power``). A
memory macro counts what its Liberty charges on that activity, mostly 1.345 pJ on
each edge of a clock pin that is not gated off and 0.13 mW of leakage, and the
specification adds 2 mW to each of the eight for the cell array that the abstract
model leaves out. The macro group therefore depends on how often each memory is
clocked, and is not 2 mW a macro. Release 1.1 aims at 65 mW for the block and 35 mW
for the macro group. ``qrd_1g2`` keeps the energy of a decomposition: 65 mW over 96
cycles of 940 ps is 5.87 nJ, which is 73 mW at 833 ps, and its macro group may take
39 mW.

The static drop limit of 3% of the supply on each rail covers the top's grid and
the block's together. The block takes at most 2.0% on each rail and leaves at least
1.0% to the top. Sign-off feeds each rail at the block's M9 supply pins and counts
each macro at its workload power plus the 2 mW. ``signoff/qrd.toml`` carries the
power, macro power, cell and drop targets as goals, so that the whole sign-off
judges them; ``signoff/qrd_1g2.toml`` carries the fast grade's.

Scan, clock tree and routing
----------------------------

Every flip-flop is an ``SDFH`` scan flip-flop, swapped in after the floorplan. Eight
chains of 872 or 873 flip-flops are stitched after placement, each through one
strip of the core, up its west half and back down its east half, so that both ends
lie near ``scan_in[k]`` and ``scan_out[k]`` in the middle of the south edge. The
cells have only an inverted output, so a chain may invert what it shifts.
``scan_en`` reaches every flip-flop through a buffer tree. Clock gates take
``scan_en`` on their test enable, so every gated flip-flop shifts. The 71 clock
gates have a tree of their own: a trunk buffer at the ``scan_en`` pin on the south
edge and a buffer for each group of at most 12 gates, grouped by halving their spread
along its longer side. A gate checks its enable against the clock ahead of the tree
below it, so at the end of the flip-flops' tree the register file's word gates had
only 29.9 ps at 940 ps, which is 24 ps short at 833 ps.

The clock tree is built with M5 wire estimates and a skew bound. The clock gates
of the SRAMs (two a macro, see Memory clock gating) are taken off the net before the
tree is built, so that the builder does not give them a separate, earlier tree.
Afterwards the clock stage propagates the clock and estimates the tree's wires, and
hangs each memory's two gates, placed beside its clock pins, on a branch of its own.
A branch is a net one level above the leaves that drives clock buffers only, at
least two of them leaves. The stage ranks the free branches by distance and tries
them nearest first. For each it hangs the gates, sizes the branch's driver for the
new load (the one of ``BUFx4f``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` that brings
the branch's leaf buffers nearest their mean), and takes the branch when its leaf
buffers lie within 12 ps of the mean arrival at all leaf buffers and the memory's
clock pins within 12 ps of the flip-flops' mean, at SS and at FF (14 ps in
``qrd_compact``, where ``u_in_mem1``'s nearest free branch reads 12.6 ps). The stage stops
and names the memory when all arrivals are equal, as on an ideal clock, or when no
free branch lies in that window. Its log gives each memory's branch, distance,
driver size and the arrivals before and after. The window is below the check's
bounds because routing moved single leaves by up to 9 ps against the stage's
estimate.

The builder reaches a few far leaves through one buffer more than the rest. Before
the gates are hung, a branch that drives a single leaf buffer and clocks a flip-flop
more than 10 ps after the mean is removed, and its leaf buffer is fed from the net
above, where that brings its flip-flops nearer the mean.

``make check-clock`` reports every register clock pin against the flip-flops' mean
arrival at SS and FF on the final layout with extracted wires, and each of the 16
macro clock pins with its gate and the gate's distance to the pin. It fails where a
flip-flop is more than 20 ps from the mean at either corner, where the flip-flops
spread over more than 25 ps at SS, or where a memory clock pin is more than 15 ps
from the flip-flops' mean or is not driven by its gate. Each bound is seen to fail
on a bad copy whose offset does not depend on the tree: the memory pins on a copy in
which one gate is ``ICGx1_ASAP7_75t_R``, and the flip-flop bound and the spread on a
copy in which the driver of ``u_col_mem0``'s branch is ``BUFx2_ASAP7_75t_R``. Sign-off
``clocks`` allows 5% of the period at the port registers, so the 20 ps port-register
skew is read from its figure. A spread that ``signoff/pending`` lists as a miss of
the level is printed and lets the rest of the sign-off go on, while any other fault
stops it; no level lists one. After the tree the constraints are read again, so port
budgets count from the mean arrival at the registers, and setup is repaired at SS
and hold at SS and FF together.

The clock stage judges its choices on placement estimates, and routing moves single
leaves by several picoseconds against them. The post-route ECO therefore reads the
flip-flops' arrivals on the extracted wires at SS. Where they spread over more than
23 ps, 2 ps inside the check's bound, it resizes clock buffers, one a round: the
buffer on the earliest flip-flop's clock net, the one on the latest's, and up to two
levels above each, short of the root, each tried at every size from ``BUFx4`` to
``BUFx16f``, since in this kit a larger buffer is not always a faster one. A round
keeps the try that narrows the spread most, by 0.5 ps or more, with every memory
clock pin within 12 ps of the flip-flops' mean at SS and FF, every flip-flop within
17 ps of the mean at FF, and the clock slew at the buffer's loads within 50 ps or no
worse than before. It stops when no try does, and the resized buffers' nets are
routed again with the ECO's other changes. Its log gives each buffer with its sizes,
the spread before and after, and the memory pins' offsets.

Placement aims at a local density of 0.56, with the cells at 52% of the free area,
so that the register file's selects and the pin sides of the column memories keep
room for their wires. Signals route on M2 to M7 over the cells' M1 pins. Global routing keeps a quarter of
M2 to M5 for pin access and nothing on M6 and M7, which reach no cell pin.

After the first global route, timing is repaired on the routed wires in an
incremental session of the router, which reroutes only the nets that the repair
changed. A full second route left ``qrd_1g2`` one track over the reserve on an edge
that the first route had kept clear. The repairs on routed wires, after global
routing and in the post-route ECO, keep 10% of each slew and load limit in hand,
because sign-off's extraction read one hold buffer's input at 328 ps against a
320 ps limit where the flow's own read 319 ps.

Global routing stops on any overflow, the pin-access reserve included (DR-39). The
column memories block M2 to M4 over their 28 um height, so the crossbar's nets
between the lanes and the four column memories turn round their inner ends, and the
read data of the north pair leaves at their inner bottom corners (pins 0 to 6 um of
each pin edge). At a density of 0.56 these routes used up the reserve next to the
inner corners: four edges above the north-east corner of ``u_col_mem2`` in release
1.1, and edges at the read-data corners of ``u_col_mem0`` and ``u_col_mem1`` with
release 1.3's netlist. Global placement therefore holds a box round each inner
corner, 16 um across the pin edge, 8 um into the channel and 6 um along the macro,
to 35% density, and the caps are lifted before legalization. A cap over the whole
crossbar instead only moved the crowding to the edges of the capped region. The
figures before and after are in the release 1.3 run record, where ``make
congestion-probe`` also routes the layout again with the reserve raised to 35%.

Post-route ECO and hold margin
------------------------------

Hold is repaired with a 5 ps margin after the clock tree and after global routing,
on estimated wires. On extracted wires the shortest paths then keep only about 3 ps
above the 10 ps hold uncertainty at FF. They run from one flip-flop's output
straight into the next flip-flop's scan input along a chain, where any clock skew
between the two flip-flops counts in full. A block timed inside a flat top has been
seen to read hold 4 to 6 ps worse than the same block alone, so the block keeps at
least 6 ps at FF in both modes. That figure comes from other blocks and stays the
basis of the margin. The trial top of release 1.8 (Flat timing of four instances)
measured this block: hold on the paths inside the instances moved by at most
0.04 ps against the level alone on the same parasitics, at SS and FF in both modes,
while the port paths read 8 to 34 ps less hold at FF than in sign-off, because their
budgets count from the instances' mean clock arrival without common-path credit. The
chains' inputs of ``qrd_1g2`` therefore get 12 ps of hold beyond the ECO's margin
(``eco_scan_in_hold_margin`` in ``grades/qrd_1g2.tcl``); the other levels keep it at 0.

The ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``) works on the routed
database. It extracts the wires in a session of its own, times the design on them
at SS and FF, repairs setup if it misses and hold to 9 ps, which leaves 3 ps for the
difference between the flow's timing and sign-off's. Only the new and resized cells
are legalized, every net that reaches one of them loses its wires, and incremental
global and detailed routing wire these nets again among the others. A design that
already meets both margins passes the stage unchanged.

Spare cells
-----------

From release 1.3 the core holds 45 islands of spare cells, so that a later change
can be made in the metal layers alone. The islands stand on a 9 x 5 grid over the
core, each moved to the nearest place clear of the macros, their halos, the pin-side
strips and the capped boxes round the inner corners of the column memories, where
global routing is tightest, so no island stands on the north-east corner of
``u_col_mem2``. Every standard cell lies within 20 um of an island (16 um in
release 1.3). An island is two rows, 4.32 um long:

=====================  ==========================  =========  ======================================
Cell                   Master                      Count      Inputs
=====================  ==========================  =========  ======================================
``flop1``, ``flop2``   ``SDFHx1_ASAP7_75t_L``      2          D tied low, clock, ``scan_en``, chain
``inv1``, ``inv2``     ``INVx1_ASAP7_75t_L``       2          tied low
``nand1``, ``nand2``   ``NAND2x1_ASAP7_75t_L``     2          tied high
``nor1``, ``nor2``     ``NOR2x1_ASAP7_75t_L``      2          tied low
``aoi1``               ``AOI22x1_ASAP7_75t_L``     1          tied high
``oai1``               ``OAI22x1_ASAP7_75t_L``     1          tied low
``buf1``               ``BUFx4f_ASAP7_75t_SL``     1          tied low
``tielo1``             ``TIELOx1_ASAP7_75t_L``     1          drives ``spare_<island>_tielo``
``tiehi1``             ``TIEHIx1_ASAP7_75t_L``     1          drives ``spare_<island>_tiehi``
=====================  ==========================  =========  ======================================

Cells are named ``spare_<island>_<kind><n>``. The mix follows release 1.2's patch
(ten flip-flops, 15 AND-OR and OR-AND gates, ten inverters) and the commonest metal
fixes: an inversion, a gated term, a 2:1 select (two NAND2 and an inverter, or one
AOI22), an added flip-flop and a stronger driver. A metal-only change can neither
resize a spare nor change its Vt, so the gates are LVT and the buffer is the SLVT x4
class that release 1.2's memory-pin driver needed (DR-37). Every gate input is tied,
so no spare output toggles.

The spare flip-flops are ordinary sinks of the ungated clock and ordinary links of
the scan chains (DR-35). They are joined to ``core_clk`` before the clock tree is
built and stitched by place with the other flip-flops, so a later fix that uses one
changes neither the tree nor the chains. Until the chains are stitched, each spare
flip-flop's scan input reads its own output: a pin on a dont_touch tie net cannot be
moved to the chain, and an open input is an endpoint that the mode check of ``make
place`` reports as unconstrained.

``flow/spare_cells.tcl`` makes the islands after global placement, fixed in place,
and writes their list (``spares.txt``: master, place, orientation and the net of
each pin). The spare gates, tie cells and tie nets are dont_touch, so the tie fanout
repair and the timing repairs leave them alone. The flip-flops are fixed only,
because the clock tree builder must connect them. Every later stage compares its
database with the list before it saves it and stops on any difference (DR-36):
master, place and orientation, each tied pin on its island's tie net, and each clock
and scan-enable pin driven from ``core_clk`` or ``scan_en`` through buffers only.
``make check-spares`` repeats the comparison on the final database and is seen to
fail on a copy with one spare moved by a site. ``make spare-report`` lists every
spare with its kind, Vt, place, clock leaf, area, leakage and clock power at TT
(``build/qrd/reports/spares.rpt``).

Functional ECO
--------------

Release 1.2 was made as a functional ECO on the routed database of release 1.1,
because release 1.1 was frozen when the change was asked for. Release 1.3 has the
change in the RTL, and release 1.2 builds from its own commit (``README.md``). The
ECO tools stay in ``flow/functional_eco.mk`` for the next change. Its settings name
the patches of ``rtl/``, ``model/`` and ``tb/`` (``ECO_PATCHES``), the design file
of the patched copy, the compare points that may change, the twin rules of new
registers and the sign-off configuration with the ``[frozen]`` table, and a target
whose setting is empty stops. ``make eco-src`` applies the patches to a copy in
``build/functional_eco/src``, which is synthesized with the release's settings into
the reference netlist of the ECO.

No tool derives a functional patch, so ``scripts/eco_patch.py`` finds it by function.
Register and macro names match between the reference and the database, gate and net
names do not. The script compares every register input, macro input and output of the
two netlists by random-simulation signatures and proves each difference. Only the
expected compare points may change; any other difference stops the ECO. It copies the
fan-in cone of each of these endpoints from the reference, and cuts the cone at every
net for which the database has a net of the same function, proven over the net's
support (DR-34). Memory pins are driven ahead of their existing hold buffers, and a
gate that loses its last load is removed (DR-33).

The layout stage (``flow/functional_eco_patch.tcl``,
``flow/functional_eco_route.tcl``) starts from the base's final database and keeps a
database after each step. Every base cell is locked while the new cells are placed in
free sites next to the cells on their nets. Each new register is a scan flip-flop on
the clock net and the scan-enable net of its twin, never on the nearest leaf, which
can be behind a clock gate (DR-32). The new registers join the scan chain whose link
passes closest to them. Only the nets whose pins changed lose their wires, and
incremental global and detailed routing wire them again. The release's post-route
hold repair, extraction, GDS merge and views then run unchanged on the ECO's folder.
The ECO's sign-off configuration freezes the base's final layout with the new
registers and removed cells as exceptions, taken from the stage's own list and
compared by ``make check-eco-list``. In release 1.2 the stage added new cells; on
release 1.3's base the next ECO maps its patch onto the spare islands instead, which
these stages do not yet do. ``make check-eco-patch`` and ``make check-eco-list``
run the tools on the small cases in ``tests/cases`` (DR-38). The settings are empty
from release 1.5 on, since release 1.4's change is in the RTL.

Metal-only ECO
--------------

Release 1.4 was made on release 1.3's final database with the spare islands and the
metal and via layers alone. No cell was added, removed, moved, resized or changed in
Vt, and fill stayed. Its sign-off level was ``qrd_eco2``, whose reference netlist was
the patched RTL synthesized with the release's settings. Release 1.5 has the change
in the RTL and retires that level; release 1.4 builds from its commit
(``README.md``). The tools stay for the next change: ``flow/metal_eco*.mk`` take
their patch source as settings (``METAL_ECO_CONFIG`` and the functional ECO's
patches), stop when these are empty, and their own checks read only the small cases
in ``tests/cases``. Release 1.4's patch source is kept there as such a case
(``tests/cases/metal_eco_patch_module.v`` and ``.json``), and the rest of this
section describes that release.

The patch logic is written by hand in the spare kinds and its connections are found
by function. Gating the
configuration take and the drop term changes 114 compare points: the 64 bits of the
configuration entries, their 32 tag bits, the 2-bit count and the 16-bit
dropped-packet counter. A copy of each changed register's cone would need over a
hundred gates (DR-40), so the patch re-drives the two database nets whose function
alone changes: the configuration take (five loads) and the drop term ahead of the
buffer that carries it across the block to the counter at x = 147 um, so that the
crossing net keeps its pins and its wire.

=====================================  ===========================================  =====
Part                                   Cells                                        Count
=====================================  ===========================================  =====
zero test and sign of the port's       7 NOR2, 1 inverter, 4 NAND2, 1 NOR2,         15
``sqrt_alpha``                         1 OAI22 as a NOR2, 1 AOI22
flag of each buffer entry              1 AOI22 select and 1 flip-flop an entry      4
test of the head entry                 1 AOI22 select, 1 inverter                   2
configuration take                     1 NAND2, 1 inverter                          2
registered reject                      1 inverter, 1 OAI22 as a NOR2, 1 flip-flop   3
drop term                              1 OAI22, 1 inverter                          2
=====================================  ===========================================  =====

The test is taken as a beat enters the input buffer and kept in a spare flip-flop
beside each entry. The first patch tested the head of the buffer: the head's data
drives the input memories' write pins and reaches the patch at 565 ps with a 185 ps
slew, and the configuration entries then missed setup at SS by 350 ps. From the port
the test has the whole cycle, and the head's flag is one AOI22 from a register. The
reject is registered for the same reason: merged at once, the drop term missed by
259 ps at the counter. A reject counted one cycle later changes only the split of
drops between trailers, which the interface leaves open. At reset the drop term keeps
its old value, because the counter's reset only overrides a drop that the take
already gates with reset.

``scripts/metal_eco_patch.py`` builds the patch. It compares every compare point of
the reference and the database by simulation signatures and proofs, and stops on any
change outside the configured registers. The unused spare flip-flops, which only the
database has, are left out. It taps each input of the patch at the database net of
that function with the fewest buffers before it and no wiring above M5, finds each
re-driven net as the one whose new value mends changed compare points and breaks
none, maps the three flip-flops of the patch onto the reference's three new
registers, and assigns every gate to the nearest free spare of its kind. It then
proves the patched netlist equal to the reference on all 8,344 compare points. A base
gate that the patch leaves without a load would stay in place and be listed; this
patch leaves none. ``make check-metal-eco-kinds`` counts the patch by kind against the
four islands beside the input buffer (18, 27, 28 and 36) before any layout, and fails
on a patch with a kind that no island holds.

The layout has three stages of its own (DR-41), then the release's final stage, GDS
merge and views:

==================  ===============================  ================================================
Stage               Script                           Work
==================  ===============================  ================================================
``7_rewire``        ``flow/metal_eco_rewire.tcl``    connects the used spares and moves the re-driven
                                                     loads; every other cell keeps its master, place,
                                                     orientation and status; the spare list marks
                                                     each used spare with its new nets
``7_route``         ``flow/metal_eco_route.tcl``     routes the changed nets on M2 to M5 in a scratch
                                                     session from the DEF, every other net held as
                                                     special wiring, and splices their wires into the
                                                     rewired database; every held net is compared
``7_eco``           ``flow/metal_eco_timing.tcl``    times both modes on extracted wires, setup at SS
                                                     and hold at FF with 6 ps; no repair runs
==================  ===============================  ================================================

The used spares and their tie nets lose dont_touch for the rewiring and get it back
after it. Every net whose pins change loses its wires: the new nets, the re-driven
nets, the tapped nets, the tie nets that lose a pin and the used flip-flops' scan
links, 62 nets in all. Because a rerouted net could not get back wiring above M5, the
patch touches no net that has any. ``make mask-diff`` compares the GDS with release
1.3's, layer by layer. The sign-off ``[frozen]`` table holds V5, M6, V6, M7, V7, M8, V8
and M9 and keeps the base layers, ports, pins, pin order, outline and clock tree with
no exception.


Speed grades
------------

The block comes in two grades from one RTL. ``qrd`` runs ``core_clk`` at 940 ps and
``qrd_1g2`` at 833 ps (1.2 GHz), for modems that clock the detector path faster. The
two share the function, outline, pins and their order, supply pins, memories, scan
structure and spare islands, so their abstracts are equal and the top can place
either grade in the same slot.

=====================================================  ==============  ==============
Figure                                                 ``qrd``         ``qrd_1g2``
=====================================================  ==============  ==============
``core_clk`` in ``func``                               940 ps          833 ps
uncertainty, setup and hold                            28 and 10 ps    28 and 10 ps
input stream, input and output delay                   420 ps          372 ps
output stream, input and output delay                  610 ps          541 ps
reset, ``scan_en`` and the scan ports in ``func``      470 ps          417 ps
``core_clk`` in ``shift``                              10 ns           10 ns
power on the workload at TT (own goal)                 65 mW           73 mW
memory power on the workload at TT (own goal)          35 mW           39 mW
synthesized cells (own goal)                           56,000          60,000
=====================================================  ==============  ==============

The port budgets keep their share of the period, because the channel estimator and
the detector run on the same clock. The uncertainty stands for jitter and margin and
stays absolute. The fast grade's cell goal is what the frozen outline holds: the
floorplan stops above 54% starting utilization of the core, about 60,800 cells with
the macros (DR-45). In ``shift`` each grade times its ports with its own functional
budgets. Everything else is as for ``qrd``, the static program's frame and loop and
the 96 cycles a decomposition among it.

Settings that differ by grade stand in one small Tcl file for each, ``grades/qrd.tcl``
and ``grades/qrd_1g2.tcl``: period and port budgets, the synthesis settings and the
placement settings. ``make GRADE=qrd_1g2 ...`` selects the grade and builds it in
``build/qrd_1g2``; ``make`` alone builds ``qrd`` in ``build/qrd``. The flow writes
each mode's constraints as the grade file followed by the body
(``build/GRADE/func.sdc``), and sign-off reads the same two files.

=======================  ===========  ============  ================================================
Setting                  ``qrd``      ``qrd_1g2``   Purpose
=======================  ===========  ============  ================================================
``synth_clock_period``   940          833           the clock that synthesis builds the adders,
                                                    products and squares for
``synth_wire_price``     0            0.5           the weight of long wires and of pins read in
                                                    both phases against area in synthesis
``placement_density``    0.56         0.56          global placement's target density
``setup_margin``         0            0             setup margin of the flow's repairs
=======================  ===========  ============  ================================================

Synthesis chooses the structure of every sum, product and square by the clock it is
given, so the fast grade gets faster arithmetic from its own synthesis clock while
``qrd``'s netlist does not move (DR-45). Built for 833 ps alone, the netlist overflowed
global routing by 2 to 4 tracks over the register file's read selects; with a wire
price of 0.5 it has 3% more cells and routes with no overflow. The truncating
shifts and the gain correction are written in the RTL, so both grades compute the
same bits. No CORDIC stage boundary moves and no multiply-accumulate stage is added:
one micro-rotation a stage would hold each factor frame at least 201 cycles, above
the 192 that two frames in the 48-word register file allow (DR-43).

Release 1.4's sign-off, taken to 833 ps, left 1,310 endpoints short in eight groups
(DR-42). Each group got its remedy at its cause: the arithmetic from the fast grade's
synthesis, the program decode and the write masks in the RTL (RTL freeze), the clock
gates' test enable from its own tree (Scan, clock tree and routing), and the register
file's reads from the flow's sizing and Vt with the selects left beside the storage
(DR-44). ``make timing-groups`` groups the placed setup endpoints the same way, and
``runs/2026-12-20-speed-grade.rst`` gives the tables before and after each remedy.

Compact derivative
------------------

The modem carries four instances of the block, so its outline counts four times.
``qrd``'s outline was frozen at RTL freeze and kept while release 1.1 recovered about
7% of the cell area, so ``qrd`` now starts at 49.5%. ``qrd_compact`` is ``qrd`` in the
outline that the specification's rule (a 3:2 rectangle at 52% starting utilization)
gives for release 1.5's netlist. It has ``qrd``'s RTL, grade values, synthesized
netlist, constraints, memories, pin edges and pin order, modes, scan structure, spare
rule and goals. Only the outline and the layout change, and it has an abstract of its
own.

The die stays on the kit's grid, with rows of 0.27 um, sites of 0.054 um and a
2.16 um core margin. An exact 3:2 die then needs 40 + 7.5 sites for every row, so
the row count is even. Release 1.5's netlist holds 7,617.5 um2 of cells and
2,059.9 um2 of macros (9,677.4 um2, as the floorplan stage prints it), so 52% asks
for a core of 18,610 um2, and 410 rows of 3,115 sites come nearest (DR-47):

=================================  ===============================  ===============================
Figure                             ``qrd``                          ``qrd_compact``
=================================  ===============================  ===============================
die                                176.58 x 117.72 um, 20,787 um2   172.53 x 115.02 um, 19,844 um2
core                               3,190 sites x 420 rows,          3,115 sites x 410 rows,
                                   19,534 um2                       18,621 um2
starting utilization               49.5%                            52.0%
floorplan stop                     54%                              54%
four instances                     83,148 um2                       79,378 um2
=================================  ===============================  ===============================

The neighbours on the grid are 408 rows (52.5%) and 412 rows (51.5%). Four compact
instances take 3,770 um2 less than four of ``qrd``. ``qrd``'s outline is frozen, so
``make check-floorplan`` judges it on the upper bound alone. ``qrd_compact``'s outline
is derived from its netlist, so there a starting utilization more than two points
either side of 52% fails.

The arrangement by data flow is ``qrd``'s. After snapping to rows the band between
the north and south column memories, which carries the register file's reads to the
lanes and the crossbar to the column memories, is 54.7 um high instead of 57.3 um,
and the stretch of the west or east edge between its two memories is 43.4 um
instead of 46.1 um. Each macro's pin edge stands on an M5 track, one track or less
from where the site grid puts it. The macros' signal pins are 24 nm wide on M4, and
where an M5 track ran through the middle of the output memories' pins, the router
left 658 spacing violations against the macros' own M4 supply bars. ``qrd`` keeps the
site grid, on which its pins route clean.

Every signal pin keeps ``qrd``'s edge, layer and order along its edge, and the streams
keep their pitch. ``scripts/level_pins.py`` writes the pin script
``flow/pins_qrd_compact.tcl`` from ``qrd``'s ``flow/pins.tcl``: it moves each stream as a
whole, by whole tracks, to the middle of the stretch between the memories of its
edge, and clock, reset and scan by whole tracks to their offsets from the middle of
the south edge (DR-49). Kept at ``qrd``'s offsets from the edge middles, the top west
pin would stand at y = 78.73 um, inside the halo of ``u_in_mem0``, which starts at
78.07 um.

========================  ===============  ===================  =====================================
Pins                      Move             Span                 Room to the halos
========================  ===============  ===================  =====================================
input stream, west        -16.512 um       51.276 to 63.564 um  14.4 um on each side
output stream, east       -6.624 um        44.268 to 70.572 um  7.4 um on each side
clock, reset and scan     -2.016 um        80.460 to 92.268 um  edge middle at 86.265 um
========================  ===============  ===================  =====================================

The grid keeps its layers, widths and pitches and is placed by query over the new
core and macros. The M8 straps start 1.84 um into the core instead of 4.0 um, so that
two VSS straps cross the north column memories, as in ``qrd``; from 4.0 um the lower
core keeps one, and the static drop on VSS rose to 1.72% at ``u_col_mem1`` against
1.11%. The block then has 27 supply straps on M8 and M9, as ``qrd`` has, at other
places. The clock tree plan, the eight scan chains and the spare rule are ``qrd``'s;
the spare grid of 9 x 5 islands leaves every cell within 15.9 um of an island.

``grades/qrd_compact.tcl`` holds ``qrd``'s grade values, then the level's outline,
pins and placement settings. Each setting below was judged by placement and global
routing before any detailed route (DR-48, DR-50), with the trials in
``runs/2026-12-21-compact.rst``:

==========================  ============  ================  ==============================================
Setting                     ``qrd``       ``qrd_compact``   Reason
==========================  ============  ================  ==============================================
``placement_density``       0.56          0.54              no crowded probe edge in the band, where 0.56
                                                            left four
``macro_pin_track_pitch``   0 (sites)     0.048 (M5)        the router's violations at the output memories
``macro_halo``              1.08 um       1.08 um           confirmed by placement and routing
hold-buffer strips          2 a pin       2 a pin           confirmed by the routed hold repair
corner caps                 8, 8, 6 um    8, 8, 6 um        no crowded probe edge at the corner
                            at 35%        at 35%
``column_gap``              24 um         24 um             confirmed by placement and routing
``strap_m8``                from 4.0 um   from 1.84 um      two VSS straps over the north memories
==========================  ============  ================  ==============================================

Flat timing of four instances
-----------------------------

The modem places four instances of one level. Each level gets a trial top,
``qrd_quad`` (``quad/``), built from that level's hand-off views alone: the abstract
and the Liberty views to place and clock four instances ``u_carrier0`` to
``u_carrier3`` of cell ``qrd``, and the final netlist and the SPEF of each corner for
flat timing. ``core_clk`` and ``scan_en`` are shared, each carrier has its own reset
and streams at the top under ``c0_`` to ``c3_``, and the eight chains run from the
top's ``scan_in[k]`` through ``u_carrier0`` to ``u_carrier3`` and out on its
``scan_out[k]``. The top has no logic: wires, its clock tree, and the repeaters that
its long nets need. Nothing of it goes into the hand-off views.

Floorplan. One column of unflipped instances (R0, as the integration guide requires).
Each carrier's streams run straight from the west edge and to the east edge beside
its pins. Resets enter on the west edge in the channel below each instance, the
chains' inputs on the south edge below ``u_carrier0``, the chains' outputs on the west
edge beside ``u_carrier3``'s reset, and ``core_clk`` and ``scan_en`` on the west edge
midway up the column. Channel widths follow from the pins, tracks and repeaters that
use them: 4.32 um kept free in front of each pin group, as the integration guide asks,
a row or a column of repeaters, the tracks of the vertical nets, and the block's
2.16 um ring, rounded up to the grid on which the block's pins fall on the top's
tracks (1.728 um in x, 4.32 um in y). The top has no supply grid and no IR, DRC or
LVS check.

Clock. The layout tool builds the top's tree on the four ``core_clk`` pins, each a
sink with the insertion that the block's Liberty view gives, so that the four
instances' flops are clocked together. The top's nets are routed and extracted at SS
and FF.

Budgets. Every top port is budgeted so that the instance pin behind it sees the
block's own budget: the block's budget less the top net's delay to or from the
instance pins (the latest for the max check, the earliest for the min check),
measured through the views at the same corner and reported as the top's share. The
budgets count from numbers at each corner, the late mean flop arrival of the four
instances for input max and output min and the early one for input min and output
max, with no reference pin (DR-54). Clock reconvergence pessimism removal stays on for
the paths inside the instances and for the joins.

Flat timing (``make flat-top``, run by ``make signoff`` after each level's sign-off).
One corner and one mode a session, with the block's uncertainties, 5% derate, 10% on
the memories and propagated clocks. The check fails when a net of an instance or of
the top that reaches a load has no parasitics; when any path inside an instance or
through a top port misses setup at SS or hold at SS or FF in either mode; when a join
misses setup at SS or hold at FF in shift; when the four instances' mean flop arrivals
differ by more than 10 ps at SS or FF; when the worst setup or hold inside any instance
differs by more than 0.5 ps from the same level timed alone on the same hand-off SPEF
at any corner and mode (DR-56); and when, with the Liberty views in place of the
netlists and the same top SPEF and budget numbers, any port path's slack on any of
the four carriers lies more than 3 ps from its flat slack at SS or FF in either mode.
The paths inside are compared with each gate's inputs timed one by one, as sign-off
times them: the layout tool's default times inputs that carry one signal as switching
together, and that moved one full adder's carry arc by 12 ps between two identical
instances whose clocks differed by 0.4 ps; those figures are reported beside the
compared ones. Five bad copies (``make flat-top-bad``) are each caught by their own
bound's failure line (DR-57): an instance's SPEF read under another instance's path,
``u_carrier0``'s clock pin behind about 50 ps of buffers, ``u_carrier3``'s behind the
clean worst join hold at FF plus 20 ps, clock reconvergence pessimism removal off, and
the views of the other corner.

RTL freeze
----------

The RTL was frozen at commit ``798f401``. Its synthesis gave 61,653 cells, and the
outline that follows from the 52% starting utilization at 3:2 is a die of
176.58 x 117.72 um (20,787 um2) around a core of 19,534 um2. From then on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit, and the outline stays as stated.

One change has been made since, at commit ``6773012``: malformed tones keep their
place and bursts repeat every ``tone_count`` tones (DR-23). Its synthesis gives
61,747 cells in the same outline.

Release 1.1 changes the wrapper ``qrd_sram_1r1w`` and its eight instances in
``qrd.sv`` for memory clock gating (DR-26, DR-27). The reason is the sign-off power
report of the release 1.0 layout: 63.2 mW of the block's 93.4 mW are in the macros,
45.8 mW of them on clock edges that the macros ignore (Memory clock gating). No other
RTL file changes.

Release 1.2 changes ``qrd_in``, ``qrd_seq``, ``qrd_out`` and ``qrd.sv`` through
``eco/rtl.patch``, for the trailer's ``first_of_burst`` bit. The reason is the
detector's request to find the first tone of a burst after a reset, after a
configuration beat and under ``tone_count`` 0 (DR-30, DR-31). It is made as a
functional ECO (Functional ECO), so ``rtl/`` stays as released.

Release 1.3 applies ``eco/rtl.patch`` of release 1.2 to ``rtl/`` exactly and changes
nothing else in the RTL. The reason is release 1.2's ECO: the change is folded into a
new base, laid out anew in the same outline with spare cells. The model and testbench
are release 1.2's patched copies.

Release 1.4 drops configuration beats whose ``sqrt_alpha`` is zero or negative. The
reason is the interface, which defines ``sqrt_alpha`` as positive: release 1.3 takes
such a beat into force and decomposes the tones after it under a noise term that
has no meaning. In release 1.4, ``rtl/``, ``model/``, ``tb/`` and ``design.json``
stayed release 1.3's, and the release was their copy patched by ``eco/rtl.patch``
(``qrd_in`` only), ``eco/model.patch`` and ``eco/tb.patch``, made on release 1.3's
masks as a metal-only change (Metal-only ECO).

Release 1.5 applies release 1.4's ``eco/rtl.patch`` to ``rtl/`` exactly (``qrd_in``),
and the model and testbench are release 1.4's patched copies. Two further changes go
into both grades, each for a report of the fast grade. The sequencer registers every
program table's slot (frame less phase) from the next cycle's count, because release
1.4's sign-off taken to 833 ps had the paths from the cycle count to the sequencer's
outputs 55 ps short; no row of the program moves and every output keeps its cycle.
The write mask of each column memory comes from four registers, one for each 16 mask
bits, because the same report had one register's buffer tree to 32 mask pins 35 ps
short. ``qrd`` synthesizes to 54,445 cells with them, by sign-off's count.
