Trial synthesis at two, three and four lanes
============================================

The lane count moves the size most, so the first synthesis was run at each count
the architecture allows, each with a program scheduled for it by
``scripts/schedule.py`` (seed 93). ``make trial-synthesis`` repeats the run; the
figures below come from the RTL of commit ``919910c``, synthesized at
SS with all three threshold flavours.

=====  ==============  ==============  ===========  ==========  =================
LANES  Cycles between  Program length  Cells        Registers   Area (um2, with
       starts                                                   2,060 of macros)
=====  ==============  ==============  ===========  ==========  =================
2      144             420             47,922       5,986       8,497
3      96              418             62,200       6,923       10,178
4      96              419             73,261       7,873       11,623
=====  ==============  ==============  ===========  ==========  =================

Four lanes were also scheduled at a 72-cycle frame. Every seed tried failed to
place the third re-triangularization step, and the factor frame alone is held 187
cycles against the 144 that two frames allow, so four lanes cannot go faster than
three with this register file. The four-lane row is a 96-cycle program, kept for
the record.

Two lanes come nearest the planned 50,000 cells but take 144 cycles a
decomposition, which misses the goal of 96. ``LANES`` therefore stays at 3, and
the specification's planned size is corrected to about 62,000 synthesized cells
instead of being met by cutting function. The difference against the plan's unit
estimates is mostly the register file's write and read selects (about 13,500
cells) and one inverter behind most of the 6,900 flip-flops, because the scan
flip-flops of the kit have only an inverted output.
