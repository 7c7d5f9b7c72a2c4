Register-file write enables and the final SLVT share
====================================================

Date 2026-12-22. Two own checks judged less than the requirement that they stand for: the register-file report left
out the paths to the words' clock-gate enables, and the SLVT share was judged on the placed design only. Both checks
were changed (``f3b273e``, ``37e6f93``) and run on every level by the release run of ``37e6f93``. The layouts did
not change: the flow rebuilt release 1.8's final DEFs byte for byte.

What was run
------------

1. The layouts of all three levels rebuilt from ``871368f`` on 8 threads: final DEFs ``436f8b04`` (``qrd``),
   ``7390088d`` (``qrd_1g2``) and ``87207c4e`` (``qrd_compact``), release 1.8's.
2. The check of ``871368f`` (``checks/regfile_timing.tcl``) on ``qrd``'s final layout at SS with two bad copies of
   the constraints, each with an exception on word 5's gate enable alone: both passed.
3. The changed check (``f3b273e``) on the same layout: both bad copies failed. A third copy, a setup false path on a
   path that is not the worst to its endpoint, passed it; ``37e6f93`` adds the test that fails it. The check of
   ``37e6f93`` and its three bad copies on the final layouts of all three levels, and on the placed designs.
4. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``37e6f93`` with the locked limits beside it, on 8
   threads (Release run). A first release run on ``f3b273e`` was stopped during ``qrd_1g2``'s own checks, after
   ``qrd``'s SIGNOFF PASS, once the third copy had shown the gap above.
5. CI (``.ci/run``) on ``f3b273e`` and on ``37e6f93``, each beside a release run.

Register file
-------------

Each word ``w`` of the register file has its own clock gate, ``u_regfile.word[w].u_clock_gate.u_icg``
(``ICGx1_ASAP7_75t_R``), whose enable is the decode of the four write ports' enables and addresses from the
sequencer. The check of ``871368f`` grouped the paths from the 1,536 storage flip-flops (reads) and to them (writes);
the paths from ``u_seq.file_write_enable`` and ``u_seq.file_write_address`` through the decode to the 48 ``ENA``
pins ended at the gates and were in neither group. Its count of timed writes counted the flip-flops' ``D`` pins, and
its exception test compared the groups' counts, worst and total slacks with and without each exception.

The bad copies append exceptions to the level's functional constraints; the check runs at SS. On ``qrd``'s final
layout the check of ``871368f`` printed::

  false path to word 5's ENA:          regfile: 1536 storage flops, 1 exceptions in the constraints
                                       regfile: PASS at SS
  multicycle 2 (setup), 1 (hold):      regfile: 1536 storage flops, 2 exceptions in the constraints
                                       regfile: PASS at SS

Two causes. The enable pins were in no group, so neither copy touched the groups. And taking an exception back with
``unset_path_exceptions -to PIN`` also takes ``PIN`` out of every path group that names it: in a session with the
placed ``qrd``, ``group_path -to {ENA of word 5, ENA of word 6}`` over a false path to word 5's ``ENA`` held one
endpoint, still one after the false path was taken back, and two once the group was set again. A false path to one
storage flip-flop therefore left the groups' figures unchanged too, and only the count of timed writes could see it.

The check of ``f3b273e`` puts the 48 ``ENA`` pins into the write group, counts the gates with a timed enable (48 of
48 wanted, beside 1,536 of 1,536 flip-flops with a timed write), compares every endpoint's slack of both groups with
and without each exception, and sets the groups again after each change. It failed both copies, and passed a third::

  set_false_path -setup -from u_seq.file_write_address[21]$_DFF_P_ -to u_regfile.word[5].storage_q[0]$_DFF_P_/D

The path from that register to that pin lies 140 ps or more above the worst path to the pin on every level's final
layout at SS (210 to 306 ps on the three levels, read from the 64 start points of paths to that pin), so no endpoint
slack moves without the exception. The check of ``37e6f93`` also times the paths through each exception's own
points, with the exception taken back, and fails it where one starts at a storage flip-flop or ends in the write
group. On the final layouts of all three levels::

  regfile: bad copy false caught, FAIL only 47 of 48 word gates have timed write enables
  regfile: bad copy false caught, FAIL set_false_path -to {u_regfile.word[5].u_clock_gate.u_icg/ENA} reaches the
    register file: the groups' slacks change without it
  regfile: bad copy multicycle caught, FAIL set_multicycle_path 2 -setup -to {u_regfile.word[5].u_clock_gate.u_icg/ENA}
    reaches the register file: the groups' slacks change without it
  regfile: bad copy multicycle caught, FAIL set_multicycle_path 1 -hold -to {u_regfile.word[5].u_clock_gate.u_icg/ENA}
    reaches the register file: the groups' slacks change without it
  regfile: bad copy side caught, FAIL set_false_path -setup -from {u_seq.file_write_address[21]$_DFF_P_} -to
    {u_regfile.word[5].storage_q[0]$_DFF_P_/D} reaches the register file: a path through its points starts or ends
    in the register file

The good runs, routed and extracted, from the release run (worst slack of each group; the write group holds 4,656
endpoints, the ``D``, ``SI`` and ``SE`` pins of the storage flip-flops and the 48 ``ENA`` pins, the read group 1,838;
every level 1,536 of 1,536 timed writes, 48 of 48 timed enables, no exception in the constraints):

==================================  ==========  ==============  ===============
Group, corner                       ``qrd``     ``qrd_1g2``     ``qrd_compact``
==================================  ==========  ==============  ===============
Reads, setup, SS                    +140.0 ps   +91.8 ps        +119.2 ps
Reads, hold, FF                     +10.1 ps    +9.6 ps         +13.6 ps
Writes, all, setup, SS              +59.9 ps    +60.2 ps        +80.8 ps
Writes, all, hold, FF               +10.1 ps    +9.6 ps         +11.2 ps
Writes, gate enables, setup, SS     +145.4 ps   +95.1 ps        +117.5 ps
Writes, gate enables, hold, FF      +148.0 ps   +137.3 ps       +156.1 ps
==================================  ==========  ==============  ===============

The gate enables leave more setup than the data pins on every level, so the least setup of the write group lies on
the data side.

SLVT share
----------

``make check-slvt`` read the placed DEF; the clock tree, the repair after global routing and the post-route ECO add
and resize cells after it. ``make check-slvt-final`` runs the same check on the final DEF in ``make signoff``. Each is
followed by a copy of its DEF with cells turned from RVT or LVT to SLVT, in the order of the DEF, until the share
first exceeds 32% (``checks/slvt_bad_copy.py``), which must fail. Tap, fill and decap cells are not counted.

=================  ================================  ================================  ==============================
Level              Placed                            Final                             Final bad copy
=================  ================================  ================================  ==============================
``qrd``            16.8% of 58,696 (9,884 SLVT)      15.0% of 61,143 (9,176)           19,566 SLVT, 19,565 allowed
``qrd_1g2``        21.8% of 60,292 (13,152 SLVT)     19.7% of 63,782 (12,539)          20,411 SLVT, 20,410 allowed
``qrd_compact``    13.7% of 58,999 (8,105 SLVT)      14.0% of 60,905 (8,506)           19,490 SLVT, 19,489 allowed
=================  ================================  ================================  ==============================

Every bad copy failed with ``slvt: FAIL, SLVT share is over 32%``; the placed copies likewise.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``37e6f93`` with the locked limits beside it, on 8
threads, beside CI for its first seven minutes: 61 minutes. It rebuilt the final DEFs ``436f8b04``, ``7390088d`` and
``87207c4e``, passed every own check with the changed register-file and SLVT checks and all their bad copies on every
level, the trial top's flat check (``flat: PASS, every bound met``) and its five bad copies on every level (77, 85 and
74 s), and ended::

    SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qrd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` 3 of 3 and ``record`` 15 of 15 on each. Sign-off's figures equal the ``--record`` runs of
``runs/2026-12-21-clock-gates.rst`` (``qrd``, ``qrd_compact``) and ``runs/2026-12-21-flat-top.rst`` (``qrd_1g2``):
setup at SS +28.7, +15.3 and +27.5 ps, hold at FF +8.6, +8.8 and +8.6 ps, power 58.37, 64.79 and 58.15 mW. The
integration guide takes its tables from this run.

CI (``.ci/run``, 30 steps in four groups) passed 30 of 30 on ``f3b273e`` in 6.8 minutes and on ``37e6f93`` in 6.5
minutes, each beside a release run; the placed register-file and SLVT checks with their bad copies are among its
steps.

Not checked
-----------

- The register-file check times the functional mode only; sign-off times shift mode, in which the word gates take
  ``scan_en`` on their test enable.
- A ``set_disable_timing`` names arcs rather than path points, so the exception test judges it by the groups'
  slacks alone. The constraints hold no exception of any kind today.
- The third bad copy names a register and a pin from the synthesized netlists; a netlist that renames them makes
  the bad copy fail to read its constraints, which stops the check as a failure rather than passing it.
