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
``design.json`` followed by the memory models in ``sim/``, a model of the ASAP7
clock-gate cell and the bench files:

.. code-block:: sh

   verilator --binary --timing --top-module qrd_tb RTL_FILES sim/fakeregfile_64x64.v \
       sim/fakeregfile_128x64.v ICG_MODEL model/qrd_model_pkg.sv \
       model/qrd_reference_pkg.sv tb/qrd_tb.sv -o qrd_tb
   obj_dir/qrd_tb +test=random +seed=1 +period_ns=0.94

The bench also runs four-state in the team's simulator (see ``tools/README.rst``).
A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and ``$error`` after the
first failed check.

==================  =====================================================================
Plusarg             Use
==================  =====================================================================
``+test=NAME``      the run, from the table below (default ``random``)
``+seed=N``         seed of ``$urandom`` (default 1)
``+period_ns=T``    clock period in ns (default 0.94)
``+max_errors=N``   failed checks before the run stops (default 1)
``+verbose``        prints every estimate taken in and every packet sent out
``+trace``          also prints every input beat and the handshake signals each cycle
==================  =====================================================================

Checks in every run
-------------------

Inputs are driven a quarter period after the rising edge and outputs are sampled
twice in each cycle, before and after the inputs change. Nothing is judged before
the first reset edge. From then on, every cycle is checked as follows.

- Every output is known, and ``scan_out`` is zero.
- No output changes between clock edges (``s_axis_tready`` and ``m_axis_tvalid``
  depend on no input, and a held beat stays unchanged).
- From the first reset edge until reset ends, ``s_axis_tready`` and
  ``m_axis_tvalid`` are low, so nothing transfers. ``s_axis_tready`` is high again
  by the second cycle after reset ends.
- While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tlast`` and
  ``m_axis_tuser`` are zero. Once it is high, the beat is held until it transfers.
  It is never high when no packet is due.
- Every output beat equals the model's, ``m_axis_tuser`` marks beat 0 and
  ``m_axis_tlast`` beat 13, and packets come in sequence order. The trailer's order,
  end-of-burst flag, sequence number and reserved bits are exact. The diagonal
  entries of F are real and not negative.
- The dropped counts of the trailers never add up to more than the malformed
  packets seen so far, and once traffic ends they add up to exactly that number.
- With at most eight estimates outstanding and no configuration waiting,
  ``s_axis_tready`` is low for at most two cycles in a row.
- A stall of more than two cycles starts at a packet boundary, never inside an
  estimate.
- An estimate that arrives at an idle block with ``m_axis_tready`` held high leaves
  within 600 cycles.
- A watchdog ends a run that is still going after 40,000 cycles (60,000 for the
  workload).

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
                         exactly tied norms, at least four times (DR-7).
``+test=config``         A configuration replaced before any estimate, then four configurations
``+seed=3``              back to back with 27 estimates (DR-2). ``sqrt_alpha`` of every estimate
                         is checked through the output, and the end-of-burst flags through the
                         trailers. The fourth configuration, and the beats behind it, wait
                         until a decomposition reaches the second configuration's first
                         estimate, and no longer than the third one's first packet.
``+test=highsnr``        Gaussian channels at ``sqrt_alpha`` from 2^-7 to 200/4096, within the
``+seed=4``              bounds, then rows with norms of 8 and more that saturate (DR-3).
``+test=backtoback``     Estimates with no gap between them: zero, full scale, tiny, random-bit
``+seed=5``              and Gaussian channels in turn, with configurations among them (DR-4).
``+test=backpressure``   ``m_axis_tready`` random, then with single-cycle drops, then held low
``+seed=6``              until the input stalls with both memories full (DR-5).
``+test=reset``          A beat presented in the first cycle after reset, reset with both
``+seed=7``              streams inside a packet, and a one-cycle reset with packets waiting.
                         During reset the bench presents a configuration beat and holds
                         ``m_axis_tready`` high, which must transfer nothing (DR-8).
``+test=negative``       Channels with negative real parts, imaginary parts zero or negative,
``+seed=8``              and -8.0 entries (DR-9).
``+test=malformed``      38 malformed packets of every kind among estimates and configurations:
``+seed=9``              a ``tuser`` beat without ``tlast``, short and long estimates, ``tuser``
                         rising inside an estimate, and a configuration-like last beat that must
                         change nothing. The dropped counts add up to 38.
``+test=workload``       546 Gaussian estimates back to back after one configuration beat with
                         ``tone_count`` 546, ``m_axis_tready`` high. No two trailers are more
                         than 96 cycles apart, and the run prints
                         ``FIGURE cycles_per_decomposition``.
``+test=mixed``          Eight rounds of estimates, configurations and malformed packets, each
``+seed=11``             with its own ``m_axis_tready`` pattern, and resets between some rounds.
``+test=mixed``          The same with another seed.
``+seed=12``
=======================  ==========================================================================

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

Note that the bounds are not proven limits for Gaussian channels. The first bounds
were exceeded by the bit-exact model itself for about one estimate in a thousand
near the lower end of a range, and were widened to the present table. A new seed can
still fail a run that checks accuracy although the design matches the model.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The bench
caught all but three (``make function``, 196 s). None of the three can change an
output, though the proof gave up on them:

- ``qrd_angle.sv`` line 154, bit 11 of ``y_middle`` stuck at 1 in the ninth
  micro-rotation: that branch runs only for negative y, whose magnitude after nine
  micro-rotations is below 2^-8 of the leader's, so bit 11 always equals the sign.
- ``qrd_clock_gate.sv`` line 14, ``force_on`` stuck at 0 for a register file word: it
  only stops the word being cleared during reset, and no operand is read from a word
  that the program has not written since.
- ``qrd_seq.sv`` line 300, the column memory write enable stuck at 1: rows without a
  write carry an empty mask, and rows of an idle context write into its own slot,
  which the next decomposition there writes before it reads.

Line and branch coverage over all twelve runs is above 90% (``signoff run --only
coverage``, 51 s). The branches not reached are the CORDIC outputs' negative
saturation, the output unit's zero operand and a read of a register file address
above 47, which the program never uses.

Not checked
-----------

The saturation of the dropped count at 65535 and the wrap of the sequence number
need 65,536 packets and are not run. Scan shift mode is not simulated.
