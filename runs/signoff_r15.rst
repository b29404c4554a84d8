.. ============================================================================
.. signoff_r15.rst: one-call sign-off of release 1.5
.. ============================================================================

============================================
Run R15: one-call sign-off of release 1.5
============================================

1 Run
=====

A clean checkout in the project folder, so that the lock is compared, at
commit d4a4f0c, from an empty build folder with 4 threads: ``make signoff
SIGNOFF_FLAGS=--record``, started at 07:45. The one call built and judged
the 1.0 levels, the ECO 1 top, the second base, the ECO 2 top, the speed
grade and, as its last step, the third base, and ended with exit 0 at 11:50
after 245 min 32 s. No other make call used the build while it ran. CI ran
beside it on the same machine in a folder of its own for about an hour and
a half, and the release runs V12 and V13 (``release_1_5.rst``) started on
the build once the run had judged each third-base level. The verdict lines
are in ``signoff_r15/``.

Run R14 had signed off the same levels in two make calls on one build
(``signoff_r14.rst``). Commit d4a4f0c holds the third base of commit
130b432 with the hand-off's third-base views, R14's rows of
``signoff.csv`` and the records, so the layouts are unchanged.

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all ten levels.

=================  =============  ======  ===============================
Level              Verdict        Checks  Mutants, all and control
=================  =============  ======  ===============================
trg_engine         SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top            SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_eco1       SIGNOFF PASS   31      30 of 30, 20 of 20
trg_engine_b2      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_b2         SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_b2_eco2    SIGNOFF PASS   32      30 of 30, 20 of 20
trg_engine_g125    SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_g125       SIGNOFF PASS   30      29 of 30, 20 of 20 (mutant 6)
trg_engine_b3      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_b3         SIGNOFF PASS   30      30 of 30, 20 of 20
=================  =============  ======  ===============================

The surviving mutants are those of run R14: ``!disarm_request`` in the
arming term of ``trg_engine_seq.v`` at ``trg_engine``, ``trg_engine_b2``
and ``trg_engine_b3``, the timer's wrap term (``&timer``) at
``trg_engine_g125``, and mutant 6 at ``trg_top_g125``, the ECO 2 ``SEEN``
term whose proof ran out of CPU time (``g125_mutant6.rst``). These counts
include the clock-gate bench; the release runs judge the released bench
alone. Every own check passed at every level, the third base's flat timing
on both extractions among them.

3 Results against run R14
=========================

The routed DEF and GDS files of all ten levels are equal byte for byte to
those of run R14, and so those of the eight released levels to run R13's.
The run left every row of ``signoff.csv`` as it was. The verdict lines
hold the same checks, items and notes as R14's, in another order and with
other run times. The figure tables of ``make figures-eco1``,
``figures-b2``, ``figures-eco2``, ``figures-g125`` and ``figures-b3``, the
IR sums and the idle power reports are equal byte for byte to R14's, and
the flat timing reports differ only in their run times, so the third
base's figures in ``signoff_r14.rst`` section 3 stand for this run.

==============================  ===========  ===========
Item                            Run R14      Run R15
==============================  ===========  ===========
make calls on the build         2            1
levels signed off               10           10
routed layouts, DEF and GDS     as R13       as R14
``signoff.csv`` rows changed    10 added     none
``tb/pending``                  empty        empty
==============================  ===========  ===========
