Goosander-QRD interface
=======================

This document specifies everything that can be seen at the ports of ``qrd``: the
signals, the packet formats, the handshakes, reset, malformed input and every case
in which two requests meet on one resource. It is complete enough to write a
testbench from, together with the algorithm in ``specification.rst``.

Ports
-----

Every port is synchronous to the rising edge of ``core_clk``.

============================  =====  =====  ==================================================
Port                          Dir    Width  Use
============================  =====  =====  ==================================================
``core_clk``                  in     1      Clock, 940 ps (``qrd``) or 833 ps (``qrd_1g2``) in functional
                                            mode, 10 ns in scan shift
``core_rst_n``                in     1      Synchronous reset, active low
``s_axis_tdata``              in     64     Input stream data
``s_axis_tvalid``             in     1      Input stream valid
``s_axis_tready``             out    1      Input stream ready
``s_axis_tlast``              in     1      Last beat of an input packet
``s_axis_tuser``              in     1      Marks a configuration beat
``m_axis_tdata``              out    64     Output stream data
``m_axis_tvalid``             out    1      Output stream valid
``m_axis_tready``             in     1      Output stream ready
``m_axis_tlast``              out    1      Last beat of an output packet (the trailer)
``m_axis_tuser``              out    1      First beat of an output packet
``scan_en``                   in     1      Scan enable, held low in functional mode
``scan_in``                   in     8      Scan chain inputs
``scan_out``                  out    8      Scan chain outputs, low in the RTL
============================  =====  =====  ==================================================

Both streams follow AXI4-Stream. A beat transfers on a rising edge at which
``tvalid`` and ``tready`` are both high. Once ``m_axis_tvalid`` is high, it stays
high and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` stay unchanged until
the beat transfers, except at reset. ``s_axis_tready`` and ``m_axis_tvalid`` come
straight from flip-flops, and neither depends combinationally on any input.

Number format
-------------

Every value on the streams is Q4.12: a 16-bit two's complement number with four
integer bits (sign included) and twelve fraction bits, so 1.0 is ``16'h1000`` and the
range is -8.0 to 8.0 - 2^-12. A complex value takes 32 bits as ``{im[15:0], re[15:0]}``.

Input stream
------------

A packet is the sequence of beats up to and including a beat with ``s_axis_tlast``
high. The first beat after reset, or after a beat with ``tlast``, starts a new packet.
A packet whose first beat has ``s_axis_tuser`` low is a tone: it stands for one
subcarrier of a burst and always gives exactly one output packet. A packet whose
first beat has ``s_axis_tuser`` high is a configuration beat or is dropped.

Channel estimate
  A well-formed tone: eight beats with ``s_axis_tuser`` low on every beat and
  ``s_axis_tlast`` high on the eighth beat only. The estimate is the 4x4 complex
  channel matrix H, row-major, two entries a beat. Beat b (0 to 7) carries
  H[b/2][2(b%2)] in bits [31:0] and H[b/2][2(b%2)+1] in bits [63:32]. Rows are
  indexed by receive antenna and columns by layer (transmit antenna), both from 0.

Configuration beat
  A single beat with ``s_axis_tuser`` and ``s_axis_tlast`` both high.

  ========  ===================  ===========================================================
  Bits      Field                Meaning
  ========  ===================  ===========================================================
  [15:0]    ``sqrt_alpha``       square root of the noise term, Q4.12, 1 to 32767
  [31:16]   ``tone_count``       tones in a burst, unsigned; 0 gives no end-of-burst flag
  [63:32]   reserved             ignored
  ========  ===================  ===========================================================

A configuration beat applies to every tone that follows it on the stream, up to the
next configuration beat. From release 1.4 a configuration beat whose ``sqrt_alpha`` is
zero or has bit 15 set is malformed and is dropped (see Malformed packets), so in this
document a configuration beat means a kept one unless it is called dropped. Until the
first configuration beat after reset, ``sqrt_alpha`` is 1.0 and ``tone_count`` is 0.
Tones that arrive after reset and before any configuration beat are therefore
decomposed at once under these values, without an end-of-burst flag, and never wait
for a configuration. The Euclidean norm of every row of H must be below 8. A larger
row saturates a leader as the reference model does, and the result is then not an MMSE
factor. In fixed point a row close to norm 8 can still saturate a leader, and an entry
of F can exceed one by tens of units, most often for a layer whose column of H is weak
against sqrt(alpha), as in the reference model.

Every tone gets the next sequence number, from 0 after reset, 16 bits wide and
wrapping. The tones after a configuration beat are counted from 1, and with
``tone_count`` N above zero, tones N, 2N, 3N and so on carry the end-of-burst flag.
Bursts of N tones under one configuration thus follow each other without a new
configuration beat. Every configuration beat starts the count again from 1, even when
it repeats the values in force, so a configuration beat inside a burst ends that
burst without a flag.

The first tone of each burst carries ``first_of_burst`` in its trailer. Release 1.2
added the flag as a functional ECO, and from release 1.3 it is part of the block's RTL.
The first tone of a burst is the first tone after reset, the first tone after a
configuration beat (after a run of configuration beats, the tone after the last of
them) and the tone after each tone with ``end_of_burst``. Under ``tone_count`` N above zero these are
tones 1, N+1, 2N+1 and so on, and with N = 1 every tone carries both flags. Under
``tone_count`` 0 only the first tone carries it, however long the stream. The flag
exists because the detector resets its per-burst state at the first tone of a burst
and cannot find that tone from ``end_of_burst`` alone after a reset of this block,
after a configuration beat, which it never sees, or under ``tone_count`` 0. The
16-bit burst position wraps under ``tone_count`` 0, so the flag is not derived from
it: tone 65,537 after reset, with no configuration beat, has no flag.

Malformed packets
  Any other packet is malformed: an estimate with fewer or more than eight beats, a
  tone in which a later beat has ``tuser`` high, or a ``tuser`` beat without
  ``tlast``.

  A malformed tone keeps its place. It gets its sequence number and its position in
  the burst, it is decomposed as H = 0 under the configuration in force, and the
  ``invalid`` bit of its trailer is set. Every tone thus gives one packet, and the
  end-of-burst flag stays on the last tone of a burst even when that tone is
  malformed. Beats after the eighth are discarded. A tone waits for room like an
  estimate, because it is not known to be malformed until its last beat.

  A malformed packet whose first beat has ``tuser`` high is accepted beat by beat
  and dropped whole. It gets no sequence number, changes no configuration and counts
  once in the dropped-packet count of the trailer, at its last beat.

  From release 1.4 a configuration beat whose ``sqrt_alpha`` is zero or has bit 15
  set is malformed too, whatever its ``tone_count``. It is dropped whole: it enters no
  configuration entry and replaces none, leaves the configuration in force as it was,
  neither restarts nor ends the burst count, sets no ``first_of_burst`` and gets no
  sequence number. It counts once in the dropped-packet count, as a dropped packet of
  several beats does at its last beat. Such a beat waits for room in the
  configuration FIFO exactly like a kept one, and is then taken and dropped. A
  ``sqrt_alpha`` of 1 to 32767 is kept as before. Release 1.3 takes every
  configuration beat into force, whatever its ``sqrt_alpha``.

  A malformed tone at the first place of a burst carries ``first_of_burst``, as one
  at the last place carries ``end_of_burst``. A dropped packet changes neither flag.

Output stream
-------------

Each tone gives one packet of 14 beats, in sequence order.
``m_axis_tuser`` is high on beat 0 and ``m_axis_tlast`` on beat 13.

The packet carries the normalized factor F (upper triangular in detection order),
the unitary factor Qa and the detection order, all as defined in
``specification.rst``. Let the detection order be the layers s1, s2, s3, s4, where
s1 is detected first. Row t (1 to 4) of the triangle is row s(5-t) of F, from column
t to column 4, so the triangle's first row is the layer detected last. Column t of Qa
belongs to the same layer as row t of the triangle: the detector takes s1 first,
with F[s1][4] (beat 4, bits [63:32]) and Qa's column 4 (beats 11 and 12), and s4
last, with F[s4][1] (beat 0, bits [31:0]) and Qa's column 1 (beats 5 and 6).

======  =================================================================
Beat    Bits [31:0] and bits [63:32]
======  =================================================================
0       F[s4][1], F[s4][2]
1       F[s4][3], F[s4][4]
2       F[s3][2], F[s3][3]
3       F[s3][4], F[s2][3]
4       F[s2][4], F[s1][4]
5 - 12  Qa column-major: beat 5 + 2(j-1) + m carries Qa[2m+1][j], Qa[2m+2][j]
13      trailer
======  =================================================================

Rows and columns of F and Qa are numbered from 1 here (rows of F by layer, rows of Qa
by receive antenna, columns by triangle column). Beat 5 is therefore
``{Qa[2][1], Qa[1][1]}`` and beat 12 is ``{Qa[4][4], Qa[3][4]}``. The diagonal entries
F[s4][1], F[s3][2], F[s2][3] and F[s1][4] are real and not negative, so their imaginary
halves are zero.

The trailer holds:

========  ====================  ======================================================
Bits      Field                 Meaning
========  ====================  ======================================================
[1:0]     ``layer_first``       s1, the layer detected first (0 to 3)
[3:2]     ``layer_second``      s2
[5:4]     ``layer_third``       s3
[7:6]     ``layer_last``        s4
[8]       ``end_of_burst``      the tone was the last of its burst
[9]       ``invalid``           the tone was malformed, and F, Qa and the order are
                                those of H = 0
[10]      ``first_of_burst``    the tone was the first of its burst (from release
                                1.2; zero in release 1.1)
[15:11]   reserved              zero
[31:16]   ``sequence``          sequence number of the tone
[47:32]   ``dropped``           packets dropped since the previous trailer (malformed
                                packets whose first beat has ``tuser`` high, and
                                from release 1.4 dropped configuration beats),
                                saturating at 65535
[63:48]   reserved              zero
========  ====================  ======================================================

The dropped-packet count is taken when the trailer is built, near the end of the
decomposition. A packet dropped in the same cycle counts toward the next trailer, so
the split of drops between trailers is not fixed. Once input has stopped and the last
packet has left, the counts of all trailers add up to the number of packets dropped
before the last trailer was built. A later drop is counted in the next tone's
trailer, or cleared by reset.

Throughput and latency
----------------------

A decomposition starts only at the boundary of a 96-cycle frame, when a whole
tone waits and the output memories have room. With estimates arriving at least
every 96 cycles and ``m_axis_tready`` high, one packet leaves every 96 cycles. With
``m_axis_tready`` high, the packet of a tone that finds no other tone waiting starts
424 to 519 cycles after the tone's last beat, by where that beat falls in the frame,
and ends 13 cycles later. A tone that waits behind others leaves later.
The testbench figure ``cycles_per_decomposition`` is the number of cycles between the
first and the last trailer transfers of a sustained workload, divided by the number
of packets less one.

Reset
-----

``core_rst_n`` is sampled at the rising edge of ``core_clk``. The block has a single
clock domain, so this reset always resets the whole block.

- At the first edge at which ``core_rst_n`` is low, ``s_axis_tready`` and
  ``m_axis_tvalid`` go low, whatever ``m_axis_tready`` is. Both are flip-flops, so a
  beat can still transfer at that edge: an input beat is then discarded with the
  rest of the queue, and an output beat counts as delivered. No beat transfers at
  any later edge while reset lasts. The output register's clock gate is opened by
  the raw ``core_rst_n``, so a beat held by a low ``m_axis_tready`` is withdrawn at
  the first edge of reset too.
- Reset discards every queued tone, the configuration FIFO and the configuration
  in force, every decomposition in flight and every packet not yet transferred. A
  packet whose transfer was under way is cut short, and its remaining beats are lost.
  The sequence number and the dropped-packet count return to zero, and a packet
  under way on the input stream is forgotten, so the next beat starts a new packet.
- The first edge at which ``core_rst_n`` is high ends reset. ``s_axis_tready`` rises
  within two cycles. A beat presented in the first cycle after reset is held by its
  source, as AXI4-Stream requires, and is accepted when ``s_axis_tready`` rises.
  ``m_axis_tready`` may be high in the first cycle after reset, and ``m_axis_tvalid``
  stays low until a new packet is ready.

Requests that meet
------------------

==================================================  =========================================================
Case                                                Outcome
==================================================  =========================================================
Configuration beat with no tone since the           The new beat takes the place of the newest entry, which
previous one                                        would apply to no tone. Any number of configuration
                                                    beats in a row thus leave one entry, and the last one
                                                    applies. It needs no room, so it never waits, even
                                                    with two entries waiting.
Configuration FIFO full (two entries waiting)       The third configuration beat waits with ``s_axis_tready``
                                                    low, and so do the beats behind it. It enters as soon as
                                                    the decomposition of the oldest entry's first tone
                                                    starts. The two entries then have a tone between them,
                                                    which is already stored, so the wait always ends.
Input memories full (32 tones stored)               The next tone waits, with at most its first two
                                                    beats in the input buffer, until a decomposition
                                                    releases a slot. No beat is lost. Configuration beats
                                                    and dropped packets ahead of it are still taken, a
                                                    configuration beat when the FIFO has room.
Output memories full                                No decomposition starts until a packet slot is free.
                                                    Tones wait, and ``s_axis_tready`` drops once the
                                                    input memories fill.
``m_axis_tready`` low                               The beat is held. Packets queue in the output memories.
A malformed tone between estimates                  Decomposed as H = 0 in its place, with ``invalid`` set.
A dropped packet between tones                      The tones around it keep consecutive sequence numbers
                                                    and burst positions.
A dropped configuration beat after a kept one,      The kept one applies to the next tone (release 1.4).
with no tone between
A dropped configuration beat while the              It waits for room with ``s_axis_tready`` low, like a kept
configuration FIFO is full                          one, then is dropped and counted (release 1.4).
Reset during traffic                                As in Reset. Nothing transfers during reset.
==================================================  =========================================================

``s_axis_tready`` comes from a flip-flop behind a two-beat input buffer, so when a
packet has to wait, the buffer may already hold its first beat and the beat after
it, and ``s_axis_tready`` drops from the third. A source must not depend on the
exact cycle. Packets always leave in sequence order, whatever the backpressure.

Scan
----

In functional mode ``scan_en`` is low, ``scan_in`` is ignored and ``scan_out`` has
no defined value. The RTL drives ``scan_out`` low. Scan insertion after synthesis stitches eight chains from
``scan_in[k]`` to ``scan_out[k]``. In shift mode (``scan_en`` high, 10 ns clock)
each chain shifts by one flip-flop a cycle. The chains use flip-flops with an inverted
output, so a chain may invert the shifted data.
