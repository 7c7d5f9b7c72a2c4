Goosander-QRD verification
==========================

The testbench ``qrd_tb`` (``tb/qrd_tb.sv``) drives ``qrd`` through its two streams
and compares every output beat with the bit-exact model in
``model/qrd_model_pkg.sv``. Both are written from ``specification.rst`` and
``interface.rst`` alone. The model follows the fixed-point operations of the
specification step by step and computes every entry, including those that the
hardware skips. A second package, ``model/qrd_reference_pkg.sv``, repeats the same
steps in double precision with exact rotations, in the detection order of the
fixed-point result, and holds the error measure, the accuracy bounds and a direct
MMSE solution used as an independent check.

Running the bench
-----------------

You build the bench with Verilator from the project's root, with the files of
``design.json`` followed by the memory models in ``sim/``, models of the two ASAP7
clock-gate cells that the RTL instantiates (``sim/ICGx1_ASAP7_75t_R.v`` and, for
the memory clock gates, ``sim/ICGx8DC_ASAP7_75t_L.v``) and the bench files:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module qrd_tb RTL_FILES \
       sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v sim/ICGx8DC_ASAP7_75t_L.v \
       model/qrd_model_pkg.sv model/qrd_reference_pkg.sv tb/qrd_tb.sv -o qrd_tb
   obj_dir/qrd_tb +test=random +seed=1 +period_ns=0.94

The bench also runs four-state in the team's simulator (see ``tools/README.rst``):
``make xcheck`` runs ``reset``, ``random``, ``config`` and ``malformed`` that way,
and ``make soak`` runs the long runs described below.
A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error`` after the
first failed check.

==================  =====================================================================
Plusarg             Use
==================  =====================================================================
``+test=NAME``      the run, from the table below (default ``random``)
``+seed=N``         seed of ``$urandom`` (default 1)
``+period_ns=T``    clock period in ns (default 0.94)
``+max_errors=N``   failed checks before the run stops (default 1)
``+verbose``        prints every tone taken in and every packet sent out
``+trace``          also prints every input beat and the handshake signals each cycle
==================  =====================================================================

Checks in every run
-------------------

Inputs are driven a quarter period after the rising edge and outputs are sampled
twice in each cycle, before and after the inputs change. Nothing is judged before
the first reset edge. From then on, every cycle is checked as follows.

- Every stream output is known.
- No output changes between clock edges (``s_axis_tready`` and ``m_axis_tvalid``
  depend on no input, and a held beat stays unchanged).
- From the first reset edge until reset ends, ``s_axis_tready`` and
  ``m_axis_tvalid`` are low, whatever ``m_axis_tready`` is, and no beat transfers
  at a later reset edge. ``s_axis_tready`` is high again by the second cycle after
  reset ends.
- While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tlast`` and
  ``m_axis_tuser`` are zero. Once it is high, the beat is held until it transfers.
  It is never high when no packet is due.
- Every output beat equals the model's, ``m_axis_tuser`` marks beat 0 and
  ``m_axis_tlast`` beat 13, and packets come in sequence order. A malformed tone is
  expected as the model's packet for H = 0 under the configuration in force, with
  its own sequence number and burst position. The trailer's order, end-of-burst
  flag, ``invalid`` bit, sequence number and reserved bits are exact. The diagonal
  entries of F are real and not negative.
- The dropped counts of the trailers never add up to more than the packets that
  started with ``tuser`` high and were not configuration beats, and once traffic ends
  they add up to exactly the packets dropped before the last trailer was built. A
  later drop is counted in the next tone's trailer, or cleared by reset. Malformed
  tones are not counted.
- With at most eight tones outstanding and no configuration waiting,
  ``s_axis_tready`` is low for at most two cycles in a row.
- A stall of more than two cycles starts at a packet boundary, never after the
  second beat of a tone.
- A tone that arrives at an idle block with ``m_axis_tready`` held high leaves
  within 600 cycles.
- A run that waits for its packets fails when no beat has moved on either stream
  for 3,000 cycles, and a watchdog ends a run that is still going after 40,000
  cycles (60,000 for the workload).

The bench keeps its own model of the input stream to know what is due. A packet
whose first beat has ``tuser`` low is a tone and is well formed only with eight
beats and ``tuser`` low throughout. A single beat with ``tuser`` and ``tlast`` high
is a configuration beat, which restarts the burst count and takes the place of the
previous configuration if no tone came between them. Any other packet that starts
with ``tuser`` high is dropped. The bursts part of ``config`` also plans the flags of its tones
by itself, and ``malformed`` counts what it sent, and both compare these with the
received trailers directly.

Runs
----

=======================  ==========================================================================
Run                      What it does and checks
=======================  ==========================================================================
``+test=random``         150 Gaussian channels with random gaps, ``sqrt_alpha`` over the whole
``+seed=1``              bounds table (band edges included), ``tone_count`` 0 to 12 and single-cycle
                         ``m_axis_tready`` drops. Each result is within the accuracy bounds and
                         the order margin.
``+test=order``          Channels with one strong layer, so that every layer is detected first
``+seed=2``              and the order 4,3,2,1 is rare (DR-1). F is triangular in the emitted
                         order, and the nulling vectors agree with the direct MMSE solution.
                         Scaled Hadamard channels give nearly equal norms, ``sqrt_alpha`` down
                         to 2^-12 gives tiny ones, and channels found with the model give
                         exactly tied norms, at least four times (DR-7). Then 28 channels with
                         one entry in every row and column: H diagonal with real gains, each
                         layer strongest once, then every permutation of the layers over the
                         antennas, half of them with phases, at ``sqrt_alpha`` 1, 1.46 and 2.
                         Each received packet is checked against closed-form values (DR-25),
                         described below.
``+test=config``         A configuration replaced before any tone, a malformed tone that keeps
``+seed=3``              its configuration in force, and a dropped packet between two
                         configurations, after which the second replaces the first. Then four
                         configurations back to back with 27 tones (DR-2). ``sqrt_alpha`` of
                         every tone is checked through the output, and the end-of-burst flags
                         through the trailers. The fourth configuration, and the beats behind
                         it, wait until a decomposition reaches the second configuration's
                         first tone, and no longer than the third one's first packet.
                         Then bursts: three and then five configuration beats in a row at an
                         idle block, then one tone, whose packet must be that of the last
                         beat's values (DR-20). Three bursts of seven tones under one
                         configuration, with a short tone in the second burst, a
                         configuration-like tone in the third, the last tone long, and three
                         dropped packets among them: the trailers must carry consecutive
                         sequence numbers, end-of-burst on exactly the 7th, 14th and 21st,
                         ``invalid`` on exactly the malformed tones, and dropped counts that
                         add up to 3 (DR-23). Configuration beats inside bursts, one with the
                         values in force, restart the count. A reset in mid-burst is followed
                         by 40 tones before any configuration, which must all leave with
                         ``sqrt_alpha`` 1.0 and no flag, some of them checked in closed form
                         as in ``order`` (DR-24).
``+test=highsnr``        Gaussian channels at ``sqrt_alpha`` from 2^-7 to 200/4096, within the
``+seed=4``              bounds, then rows with norms of 8 and more that saturate (DR-3).
``+test=backtoback``     Estimates with no gap between them: zero, full scale, tiny, random-bit
``+seed=5``              and Gaussian channels in turn, with configurations among them (DR-4).
``+test=backpressure``   ``m_axis_tready`` random, then with single-cycle drops, then held low
``+seed=6``              until the input stalls with both memories full (DR-5).
``+test=reset``          A beat presented in the first cycle after reset, reset with both
``+seed=7``              streams inside a packet, a one-cycle reset with packets waiting, and
                         a reset with an output beat held by ``m_axis_tready`` low. During reset
                         the bench presents a configuration beat and holds ``m_axis_tready``
                         high, which must transfer nothing (DR-8). In the last case
                         ``m_axis_tready`` stays low at the first reset edge, so the held beat
                         must be withdrawn by that edge and not transfer at the second
                         (DR-22).
``+test=negative``       Channels with negative real parts, imaginary parts zero or negative,
``+seed=8``              and -8.0 entries (DR-9).
``+test=malformed``      38 malformed packets of every kind among tones and configurations:
``+seed=9``              13 that start with ``tuser`` high and are dropped, and 25 malformed
                         tones (short and long, ``tuser`` rising inside, and a
                         configuration-like last beat that must change nothing). The dropped
                         counts add up to 13, and exactly 25 trailers have ``invalid`` set.
``+test=workload``       546 Gaussian estimates back to back after one configuration beat with
                         ``tone_count`` 546, ``m_axis_tready`` high. No two trailers are more
                         than 96 cycles apart, and the run prints
                         ``FIGURE cycles_per_decomposition``.
``+test=mixed``          Eight rounds of tones, configurations and malformed packets, each
``+seed=11``             with its own ``m_axis_tready`` pattern, and resets between some rounds.
``+test=mixed``          The same with another seed.
``+seed=12``
=======================  ==========================================================================

Closed-form channels
--------------------

For a channel whose layer k reaches one antenna alone, with power g_k^2, H* H is
diagonal, so F F* = alpha (alpha I + H* H)^-1 is diagonal too. The triangle is then
diagonal, its entry for layer k is sqrt(alpha / (alpha + g_k^2)), and the strongest
layer has the smallest row norm and is detected first. Qa = H F / sqrt(alpha) has a
single entry in each column t, at the antenna that receives the layer of triangle
row t, equal to that antenna's channel entry times the layer's diagonal entry over
sqrt(alpha), of magnitude g / sqrt(alpha + g^2).

The run ``order`` reads these values at their bit positions in the received packet:
the four layers of the order field (``layer_first`` in bits [1:0] is the strongest
layer), the triangle (beat 0 bits [31:0] for the layer detected last, beat 4 bits
[63:32] for the layer detected first, and every other entry zero) and the columns of
Qa (column 1, beats 5 and 6, for the layer detected last, column 4, beats 11 and 12,
for the layer detected first). Each entry must lie within the bounds of the accuracy
table for ``sqrt_alpha`` 1 and above, 96 units for F and 128 for Qa. The largest
errors seen are 47 and 60 units.

Accuracy measure
----------------

The error of a result is the largest modulus of the difference between a fixed-point
entry and the reference entry, in units of 2^-12, taken over all entries of F and of
Qa separately. A range of the bounds table includes its lower end, so
``sqrt_alpha`` = 1 is held to 96 and 128. Estimates with a row of norm 8 or more, and
``sqrt_alpha`` below 1/128, are not held to the bounds.

The order is checked in the reference's own state. In each step, the double-precision
norm of the layer that the fixed-point result picked may exceed the smallest norm by
at most 2^-6. The nulling vector of layer s(k) is F[s(k)][5-k] times the conjugate
of column 5-k of Qa. It must lie within twice the F bound of sqrt(alpha) times the
MMSE filter of the channel reduced to the layers not yet detected.

The table gives the errors to which the testbench holds its runs. It is no bound: rare
Gaussian channels exceed it, with F errors of over 600 units at ``sqrt_alpha`` = 1/32
and at 1/128, so a new seed can fail a run that checks accuracy although the design
matches the model.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic. On the RTL
of commit ``6773012``, in which a malformed tone keeps its place, the bench caught
all but three (``make function``, 188 s). None of the three can change an output,
though the proof gave up on them:

- ``qrd_angle.sv`` line 154, bit 11 of ``y_middle`` stuck at 1 in the ninth
  micro-rotation: that branch runs only for negative y, whose magnitude after nine
  micro-rotations is below 2^-8 of the leader's, so bit 11 always equals the sign.
- ``qrd_clock_gate.sv`` line 14, ``force_on`` stuck at 0 for a register file word: it
  only stops the word being cleared during reset, and no operand is read from a word
  that the program has not written since.
- ``qrd_seq.sv`` line 306, the column memory write enable stuck at 1: rows without a
  write carry an empty mask, and rows of an idle context write into its own slot,
  which the next decomposition there writes before it reads.

Line and branch coverage over the twelve runs is above 90% (the same
``make function``). The branches not reached are the CORDIC outputs' negative
saturation, the output unit's zero operand and a read of a register file address
above 47, which the program never uses.

Long runs
---------

Three more runs of the same bench cover what needs tens of thousands of packets: a
burst of 546 tones, the wrap of the sequence number and the saturation of the dropped
count. They take far longer than the 40 s that sign-off allows a run, so they are not
in ``design.json``. You start them with ``make soak``, which runs them one after the
other in the four-state simulator, together with two more seeds of ``mixed``, and
writes their logs to ``build/soak/`` (``make -j 3 soak`` runs them side by side).
Every packet is compared with the model as in the other runs. The three ``soak_``
runs hold ``m_axis_tready`` high throughout.

=========================  ======================================================================
Run                        What it does and checks
=========================  ======================================================================
``+test=soak_burst``       A configuration beat with ``tone_count`` 546, then three bursts of 546
``+seed=21``               tones back to back. Two dropped packets and a short tone fall in the
                           second burst, and the last tone of the run is long. End-of-burst is
                           set on exactly the 546th, 1,092nd and 1,638th packets and ``invalid``
                           on exactly the two malformed tones, the sequence numbers are
                           consecutive and the dropped counts add up to 2.
``+test=soak_wrap``        66,066 Gaussian tones (121 bursts of 546) at full rate. The sequence
``+seed=22``               number returns from 65535 to 0 at the 17th tone of the last burst.
                           Every trailer carries the next sequence number, end-of-burst on every
                           546th packet, ``invalid`` clear and a dropped count of 0. At least one
                           tone must be in flight when the first packet after the wrap leaves.
``+test=soak_dropped``     Runs of 65,534, 65,535, 65,536, 70,000, 0 and 5 dropped packets (a
``+seed=23``               ``tuser`` beat without ``tlast``, or two to four ``tuser`` beats), each
                           sent to an idle block and followed by one tone. The trailer of that
                           tone must report the run exactly, limited to 65,535, so the expected
                           counts are 65,534, 65,535, 65,535, 65,535, 0 and 5. The last two show
                           that the count starts again from 0 after a saturated trailer.
``+test=mixed``            The eight rounds of ``mixed`` (about 200 tones), with the seed chosen
``+seed=152``              so that both resets fall in traffic. The first comes after 1,500
                           cycles of ``m_axis_tready`` low, with an output beat held, 17 packets
                           due, three beats of a tone received and three dropped packets that no
                           trailer has carried yet. The second comes while packets stream out,
                           with 10 due and one dropped packet not yet carried. After each reset
                           the sequence numbers, flags and dropped counts must start again as
                           from reset.
=========================  ======================================================================

In ``soak_burst`` and ``soak_wrap`` no two trailers may be more than 96 cycles apart,
the wrap included. Each run prints a progress line every 4,096 packets (546 in
``soak_burst``, 16,384 dropped packets in ``soak_dropped``) and a ``SOAK`` line at the
end. The make target fails when a run exits with an error, lacks ``BENCH PASS`` or is
still going after ``SOAK_TIMEOUT`` seconds (300 by default), and otherwise prints one
summary line a run. The last results are these:

================  ========  =========  =====  ======  ============  ===========  ========
Run               Packets   Cycles     Wraps  Bursts  Drops sent    Largest      Run time
                                                                    count
================  ========  =========  =====  ======  ============  ===========  ========
``soak_burst``    1,638     158,389    0      3       2             2            1 s
``soak_wrap``     66,066    6,343,477  1      121     0             0            12 s
``soak_dropped``  7         674,005    0      0       266,610       65,535       1 s
================  ========  =========  =====  ======  ============  ===========  ========

``mixed`` with seed 152 runs 21,849 cycles in about 1 s, and its summary line gives the
cycles and the resets after the first. The whole ``make soak`` takes about 15 s. The
simulator's Verilator-based mode is much slower on this bench (about four minutes for
``soak_wrap``), so it is not used. The runs also pass in Verilator, where ``soak_wrap``
takes about a minute.

Three plusargs give the long runs a wrong expectation, so that you can see each check
fail. Every one of these ends in ``BENCH FAIL``:

==============================  ==========================================================
Plusarg                         Expectation
==============================  ==========================================================
``+soak_expect_burst=N``        end-of-burst on every Nth packet (``soak_burst``,
                                ``soak_wrap``), for example 545
``+soak_sequence_period=N``     the sequence number returns to 0 after N - 1
                                (``soak_wrap``), for example 65535
``+soak_dropped_limit=N``       the dropped count saturates at N (``soak_dropped``), for
                                example 65534
==============================  ==========================================================

You pass them through make, for example
``make soak-burst SOAK_ARGS=+soak_expect_burst=545``.

``mixed`` reads none of these plusargs. Instead, ``make soak`` also runs
``make check-soak-reset-drops``, which runs seed 152 on a copy of the bench that
expects the dropped counts to outlive a reset (``tests/cases/dropped_across_reset.patch``).
The copy must fail on the sum of the dropped counts, and on this RTL it ends with
``trailers report 11 dropped packets, 15 were dropped``, the four drops that the two
resets discarded. The target also fails if the copy passes, which happens when a
change of the design's timing moves both resets away from dropped packets that wait
for a trailer.

The long runs leave out these combinations, which the bench's plusargs cannot reach
without a change to the bench:

- The wrap of the sequence number comes only in ``soak_wrap``, at full rate with
  ``m_axis_tready`` high, with no configuration beat, no malformed or dropped packet
  and no reset after the first. No plusarg sets the ready pattern of a ``soak_`` run
  or adds drops or resets to it, and its trailer check fails any trailer with
  ``invalid`` set or a dropped count. The other runs end at the watchdog's 40,000
  cycles (60,000 for ``workload``), which no plusarg moves, and every reset starts the
  sequence number at 0, with no plusarg for another start. None of them comes near
  the 65,536 tones that the wrap needs.
- No run has backpressure, a reset in traffic and dropped configuration beats
  together. ``mixed`` drops only packets that start with ``tuser`` high
  (``push_malformed`` kinds 0 and 1), never a configuration beat (kind 6), so seed 152
  covers the first two with those drops. ``config`` has resets and dropped
  configuration beats with ``m_axis_tready`` held high, and ``malformed`` has dropped
  configuration beats and single-cycle ``m_axis_tready`` drops but no reset.
- The resets of seed 152 fall where the seed puts them, so no reset is aimed at the
  cycle in which a trailer takes the dropped count.

First of burst
--------------

The trailer's ``first_of_burst`` bit came as release 1.2's functional ECO and is in
the RTL, model and bench from release 1.3 on. The model keeps its own burst state,
with the position in an unbounded integer, and sets bit 10 on every trailer it
predicts, so every run checks the flag. Sign-off's twelve runs are those above, with
``+test=burst_start +seed=12`` in place of the second ``mixed`` seed, which now runs
with the long runs (``make soak-mixed12``).

=========================  =================================================================
Run                        What it does and checks
=========================  =================================================================
``+test=burst_start``      Directed cases, each with its own planned flags beside the model:
                           ``tone_count`` 0 from reset with a tone in the first cycle after
                           reset; ``tone_count`` 0, then 1, then 0; a configuration beat
                           inside a burst, with tones queued and at an idle block; beats
                           one tone apart; runs of configuration beats (the flag only after
                           the last); malformed tones of each kind at a burst's first place;
                           dropped packets before a first tone and inside a burst; a reset
                           in mid-burst with a tone half received; a one-cycle reset
=========================  =================================================================

``soak_wrap`` runs from reset with no configuration beat, so under ``tone_count`` 0. It
checks that tone 1 has the flag, that tone 65,537 (sequence number 0 again) and every
other tone do not, and that no tone has ``end_of_burst``. Its ``SOAK`` line adds the
number of trailers with the flag. ``make xcheck`` includes ``burst_start`` among the
four-state runs, and ``make check-first-of-burst-bug`` shows that ``burst_start`` and
``soak_wrap`` fail on a copy whose flag is taken from the burst position
(``tests/cases/first_of_burst_bug.patch``). That copy also fails 10 of the 12 sign-off
runs. A flag taken from the position that a start sees (``start_position`` zero) would
differ from the design only at tone 65,537, and only the long run catches that.

Dropped configuration beats
---------------------------

A configuration beat whose ``sqrt_alpha`` is zero or has bit 15 set is dropped
(``interface.rst``). Release 1.4 made the change as patches of a copy of ``rtl/``,
``model/`` and ``tb/``; from release 1.5 it is in those folders themselves.

The model adds ``qrd_model_config_kept``, which keeps ``sqrt_alpha`` 1 to 32767 only.
The bench's model of the input stream drops any other configuration beat whole and
counts it as dropped as soon as it is accepted, so the configuration, the burst count
and the sequence number go on as if it had not been sent. ``push_config`` fails a run
that would send a dropped value, so no run with random configurations sends one by
chance. Dropped beats are sent only by ``push_rejected_config``, which also counts them
as sent. ``push_malformed`` calls it for kind 6, with ``sqrt_alpha`` 0, 0x8000, 0xffff
or a random value with bit 15 set. Every packet is still compared with the model under
the ``sqrt_alpha`` that the bench expects, and a data mismatch names it.

=======================  ==========================================================================
Run                      Cases added in release 1.4
=======================  ==========================================================================
``+test=config``         After the bursts, six phases, each with its own planned flags and
``+seed=3``              dropped count. ``sqrt_alpha`` 0, 0x8000 and 0xffff dropped between tones
                         of a burst, then 1 and 32767 kept. A dropped beat inside a burst, queued
                         behind its tones and at an idle block: the count goes on and the next
                         tone has no ``first_of_burst``. A dropped beat right after a kept one
                         with no tone between, queued and idle: the kept one applies to the next
                         tone. A dropped beat behind two waiting entries (FIFO full): the second
                         beat after it enters no earlier than five frames after the first of six
                         busy tones, and no later than the packet of the first entry's tone. A
                         reset while such a beat waits, then a dropped beat in the first cycle
                         after reset: the tones after it have ``sqrt_alpha`` 1.0, ``tone_count``
                         0 and a dropped count of 1 in all. A run of six dropped beats inside a
                         burst, then a run of 800 that lasts while the trailers of the five
                         tones before it are built, so that dropped beats meet a trailer's take
                         of the count.
``+test=malformed``      A dropped configuration beat after every fourth malformed packet, some
``+seed=9``              right after a kept one, and a closing run of eight malformed packets,
                         four of them dropped configuration beats. Of 53 malformed packets, 28
                         are dropped (13 of them configuration beats) and 25 are tones. The
                         dropped counts of all trailers add up to the 28 sent.
=======================  ==========================================================================

All twelve runs end ``BENCH PASS``, in about 3 s together both in Verilator and in
the simulator. On release 1.3's RTL with this model and bench, ``config`` and
``malformed`` fail on the first tone after a dropped beat, whose
packet is not that of the ``sqrt_alpha`` in force, and the other ten pass:

==================  ===============  =================  ==================================================
Run                 Release 1.4 RTL  Release 1.3 RTL    First error on release 1.3
==================  ===============  =================  ==================================================
``config``          pass             fail               packet 45 beat 0 under ``sqrt_alpha`` 3000
``malformed``       pass             fail               packet 2 beat 0 under ``sqrt_alpha`` 3000
other ten           pass             pass
==================  ===============  =================  ==================================================

Two bug copies and ten mutants are applied to copies of ``rtl/``, ``model/`` and
``tb/``, each in a folder of its own below ``build/reject``. The make targets are in
``sim/reject_checks.mk``. Each first runs ``config`` and ``malformed`` on the sources
themselves, which must pass, and fails when a copy cannot be simulated.

=====================================  =================================================================
Target                                 Broken copy and the error that must end ``config``
=====================================  =================================================================
``make check-reject-kept-bug``         ``tests/cases/reject_kept_bug.patch`` takes the dropped beat into
                                       force. A packet's data must differ from the model
                                       (``packet 45 beat 0: got ..., model ... under sqrt_alpha 3000``).
``make check-reject-uncounted-bug``    ``tests/cases/reject_uncounted_bug.patch`` never counts it. The
                                       dropped count must fall short (``sqrt_alpha values: trailers
                                       report 0 dropped packets, 3 were dropped``).
=====================================  =================================================================

``make check-reject-mutants`` runs every patch in ``tests/cases/reject_mutants`` through
``config`` and then ``malformed`` and prints its verdict. A mutant that survives fails
the target unless ``tests/cases/reject_mutants/survivors.txt`` lists it with its reason.
Nine of the ten are caught, all by ``config``:

============================================  ==========================================  ==========================================
Mutant                                        Change                                      Verdict
============================================  ==========================================  ==========================================
``m01_bit15_lost``                            buffer flag from the zero test only         caught, packet 46 beat 0 data
``m02_zero_test_lost``                        buffer flag from bit 15 only                caught, packet 45 beat 0 data
``m03_zero_bit0_lost``                        zero test on bits 15 to 1                   caught, 4 dropped reported, 3 sent
``m04_zero_bit15_lost``                       zero test on bits 14 to 0                   survives (listed): equivalent, because
                                                                                          bit 15 alone already drops 0x8000
``m05_zero_test_inverted``                    drop on a nonzero ``sqrt_alpha``            caught, packet 0 beat 0 data
``m06_flag_other_entry``                      flag read from the other buffer entry       caught, unknown value on an output (with
                                                                                          registers started at 0, 3 dropped
                                                                                          reported and 1 sent)
``m07_reject_not_gated``                      drop without the configuration beat         caught, 229 dropped reported, 1 sent
``m08_count_not_merged_clear``                drop left out where a trailer takes the     caught, 802 dropped reported, 807
                                              count                                       dropped (one lost at each of five
                                                                                          trailers in the run of 800)
``m09_count_not_merged_increment``            drop left out of the increment              caught, 0 dropped reported, 3 dropped
``m10_no_wait_for_room``                      dropped beat taken without FIFO room        caught, second beat after it entered
                                                                                          at cycle 24013, before cycle 24432
============================================  ==========================================  ==========================================

Note that ``m08`` is caught only by the run of 800 dropped beats, because a shorter run
never meets a trailer's take of the count. The bench cannot see in which cycle that
happens, so a change of the design's timing could move the meeting out of the run.

Metal-only ECO checks
---------------------

The metal-only ECO's tools stay for the next change, and are checked on small cases
in ``tests/cases``, in CI, and each is seen to fail on a bad one:

===============================  ============================================  ==============================================
Target                           Good case                                     Bad case that must fail
===============================  ============================================  ==============================================
``make check-metal-eco-kinds``   the release 1.4 patch against islands 18,     a patch with an ``AND2x2``, a kind that no
                                 27, 28 and 36                                 island holds
``make check-metal-eco-spares``  a spare list with three used spares           the same list with a used spare moved by a site
``make check-mask-diff``         a kit cell against itself                     its copy with a box added on M8
``make check-metal-eco-held``    the routed ECO against its rewired database   a copy with one held wire moved by a pitch
===============================  ============================================  ==============================================

``make check-metal-eco-held`` needs a routed ECO, so it ran on release 1.4 only and is
not in CI. In release 1.4, ``make eco2-checks`` ran these with the release's own
checks on the ECO's layout (commit ``b6bba49``).

Levels and routing checks
-------------------------

Every own check of the layout runs on each level: ``make signoff`` runs the design's
checks once and then, for ``qrd``, ``qrd_1g2`` and ``qrd_compact`` in turn, the layout
to GDS with its views, the layout checks and the whole sign-off. CI places the fast
grade too, and runs its register-file check, both equivalence checks and its early
sign-off (``place-qrd_1g2``, ``check-regfile-qrd_1g2``, ``equiv-qrd_1g2``,
``equiv-placed-qrd_1g2``, ``early-qrd_1g2``), and it places ``qrd_compact`` and runs
its floorplan check, its placed equivalence and its early sign-off
(``place-qrd_compact``, ``check-floorplan-qrd_compact``, ``equiv-placed-qrd_compact``,
``early-qrd_compact``). Each level's netlists are proven equal to the RTL by the
equivalence jobs and by sign-off ``equiv`` and ``rtl``.

``make check-regfile`` (placed, estimated wires) and ``make check-regfile-final``
(routed, extracted) time the register file at SS and FF in two groups: reads, from
the 1,536 storage flip-flops, and writes, to their data pins and to the enable pins of
the 48 word clock gates (``u_regfile.word[w].u_clock_gate``). A word is written only
when its gate passes the edge, and the gate's enable is the decode of the four write
ports' enables and addresses, so those paths are the control half of every write.
The check fails on any violation in either group, on a storage flip-flop without a
timed write or a word gate without a timed enable, and on any exception of the
constraints that reaches the register file: taken back, it changes the slack of an
endpoint of either group, or a path through its own points starts at a storage
flip-flop or ends in the write group. Each run is followed by three bad copies of the
constraints at SS, which must fail: a false path to word 5's gate enable, caught by
the count of timed enables and by the slacks; a multicycle path of two cycles on the
same pin with its hold check kept on the same edge, caught by the slacks; and a false
path for setup from one write-address register to one storage flip-flop's data pin,
a path 140 ps or more above the worst to that pin, which changes no slack and is
caught by the paths through its points.

``make check-slvt`` (placed DEF) and ``make check-slvt-final`` (final DEF) count the
standard cells by Vt, with tap, fill and decap cells left out, and fail above 32%
SLVT. Each is followed by a copy of its DEF with cells turned to SLVT, in the order of
the DEF, until the share first exceeds 32%, which must fail. ``make signoff`` runs both
checks, placed and final, on every level. CI runs the placed register-file check on
``qrd`` and ``qrd_1g2`` and the placed SLVT check on ``qrd``, each with its bad copies.

``make check-floorplan`` judges each level against the outline in its own settings
file, read after the shared settings. Its bad copy appends another outline to a copy
of the level's file, so that the copy wins for every level; ``qrd_compact``'s derived
outline is also judged on the lower bound, with a netlist of half the cells as its bad
copy. ``make check-abstract`` compares each level's abstract with its own pin table
(release 1.2's for ``qrd`` and ``qrd_1g2``, ``tests/cases/qrd_compact_abstract_pins.txt``
for ``qrd_compact``), and ``qrd_compact``'s signal pins also with release 1.2's edges,
layers and order along each edge. Besides the moved and swapped pins of every level,
``qrd_compact``'s check is seen to fail on a copy with two east pins in each other's
places and on one with an east pin on the west edge. ``make check-level-pins`` writes
the pin script again from ``qrd``'s and fails where it differs from the committed one.

The four-state reset run (``make xcheck-netlist``) judges the control outputs only.
On ``qrd_1g2``'s final netlist its bench also reports unknown output data from cycle
523, because two gates that synthesis built at 833 ps take a signal and its
complement (``runs/2026-12-21-compact.rst``); every two-state start passes there, and
on ``qrd``'s and ``qrd_compact``'s netlists the bench passes in four states.

``make congestion-probe`` counts a missing congestion report as no overflow only where
the stage's log gives an overflow of 0 for that route, in the flow's own ``route:``
line, and fails otherwise. ``make check-congestion-probe`` is seen to fail on a log
that gives an overflow of 3 with no report (``tests/cases/congestion_log_overflow.txt``)
and on a log without the line, and to pass on a log that gives 0
(``tests/cases/congestion_log_clean.txt``).

``make timing-groups`` groups the placed setup endpoints by cause with
``scripts/timing_groups.py``, which stops on a table that it cannot read; it is a
report, not a check.

Spare cells
-----------

The spare flip-flops of release 1.3 load zero in functional mode and only feed the next
link of their scan chain, so the bench on the final netlist (sign-off ``gatesim``)
exercises them only as registers that hold zero. ``make check-scan-shift`` shifts
through them with the rest of each chain. The spare gates are tied and have no load,
so no simulation reaches them. Their places, masters and tie nets are held by the
comparison with the spare list in every layout stage and by ``make check-spares``.

Not checked
-----------

Outside ``soak_dropped``, only the sum of the dropped counts is checked, because the
interface leaves their split between trailers open, and no drop is aimed at the cycle
in which a trailer is built. The dropped count saturates only at an idle block, never
while a decomposition is under way. The sequence number wraps once, from reset, at full
rate, and no backpressure, reset, malformed tone or dropped packet comes near the wrap.
The long runs compare every packet with the model bit for bit, but check no accuracy
bounds, and sign-off does not run them, so only ``make soak`` shows a change that breaks
them. ``scan_out`` is not checked, because it has no defined value in functional
mode. Scan shift mode is not simulated here; ``make check-scan-shift`` shifts the
final netlist's chains.

Some checks are weaker than they look:

- The bench's own model of the input stream applies the same reading of the rules
  as the RTL. Only the planned flags of the bursts in ``config`` and ``soak_burst``,
  the trailer checks of ``soak_wrap`` and ``soak_dropped`` and the sent counts in
  ``malformed`` are independent of it.
- In ``soak_dropped`` the sum check of the dropped counts is credited with the drops
  that a saturated trailer could not carry, so there it only repeats the check of each
  trailer.
- The comparison with planned flags (``config``, ``soak_burst``) matches sequence
  numbers modulo 65,536 against the packet's place in the plan, so it cannot follow
  more than 65,536 packets. ``soak_wrap`` checks its trailers with a loop of its own.
- The closed-form checks of ``order`` cover ``sqrt_alpha`` 1 to 2 only, on channels
  with one entry in every row and column.
- The check on ``s_axis_tready`` stalls is waived with more than eight tones
  outstanding, so the 40 tones after a reset in ``config`` rely on the drain's
  3,000-cycle limit and the watchdog to show that the stream does not hang.
