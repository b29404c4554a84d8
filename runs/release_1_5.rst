.. ============================================================================
.. release_1_5.rst: release runs of the third base, runs V10 to V14
.. ============================================================================

================================================
Runs V10 to V14: release runs of 1.5 and 1.5.1
================================================

1 Runs
======

On the build of run R14 (the third base from commit 130b432), in the
project folder so that the lock is compared, the sign-off command ran with
``--release`` at ``trg_engine_b3`` (run V10) and at ``trg_top_b3`` (run
V11), each into a folder of its own (``build/signoff/release_trg_engine_b3``,
``build/signoff/release_trg_top_b3``), with R14's rows of ``signoff.csv``
in the working tree. V10 started once R14 had judged the partition and V11
once it had judged the top. The verdict lines are in
``release_1_5/v10_trg_engine_b3.txt`` and ``v11_trg_top_b3.txt``. The
pending list was empty.

===============  =============  ======  ================================================
Level            Verdict        Time    Checks
===============  =============  ======  ================================================
trg_engine_b3    SIGNOFF PASS   8.3 m   28 passed, the record among them
trg_top_b3       SIGNOFF PASS   14.8 m  31 passed, the record, levels and mutants among
                                        them
===============  =============  ======  ================================================

2 Mutants
=========

The release runs judge the released bench alone, as locked, at 9.259 ns.
At the partition it caught 29 of 30 (96.7%) and 20 of 20; the survivor is
``!disarm_request`` in the arming term of ``trg_engine_seq.v``, which the
top never reaches (``signoff_r7.rst``). At the top it caught 28 of 30
(93.3%) and 19 of 20 (95.0%), against the bars of 85% and 70%::

    PASS  mutants      2 of 2 items passed, 569 s
            note: survivor 8 (all): trg_top.v:138: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 12 (all): trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell
            note: survivor 107 (control): trg_range.v:68: u_arm_matrix.recognizer_enable inverted as the condition of 'if (recognizer_enable) begin', in the logic of u_range.recognizer[0].hit

Survivors 8 and 12 are the clock-gate terms that only the clock-gate bench
shows, as in runs V3 to V9. Survivor 107 inverts the load condition of
range recognizer 0's hit register. Behind the recognizer clock gate,
``recognizer_enable`` is 1 at every clock edge, so the register never loads
and keeps its power-up value. The released bench sees that only where the
simulator's random start gives the register a value that a test does not
expect. At ``trg_top`` the same mutant fails ``+test=axi_reset
+start=port`` at cycle 203 (no trigger where the model has one), and at
``trg_top_b3`` that run passes with it, because the start draw differs
between the two designs. The range unit bench (``make range-unit``,
specification section 10) fails on the same change from every start.

3 Hand-off
==========

``make handoff`` then wrote the 151 hand-off views from the R14 build in
7 min 26 s, beside the release runs, and its check passed. The 121 views
of releases 1.0 to 1.4 have the checksums of run R13's hand-off. The third
base adds 30 views: those of a partition and a top and both spare maps; it
shares the released budget table.

4 Runs V12 and V13 on the one-call build
========================================

Run R15 signed off all ten levels in one make call (``signoff_r15.rst``).
On its build, in the project folder so that the lock is compared, the
sign-off command ran again with ``--release`` at ``trg_engine_b3`` (run
V12, from 11:16) and at ``trg_top_b3`` (run V13, from 11:31), each into its
own folder as before, with the record rows in the working tree. The
verdict lines are in ``release_1_5/v12_trg_engine_b3.txt`` and
``v13_trg_top_b3.txt``. The pending list was empty.

===============  =============  ======  ================================================
Level            Verdict        Time    Checks
===============  =============  ======  ================================================
trg_engine_b3    SIGNOFF PASS   8.2 m   28 passed, the record among them
trg_top_b3       SIGNOFF PASS   13.5 m  31 passed, the record, levels and mutants among
                                        them
===============  =============  ======  ================================================

The mutation draws gave the figures of V10 and V11: 29 of 30 and 20 of 20
at the partition, 28 of 30 and 19 of 20 at the top, with the same
survivors. ``make handoff`` on the R15 build wrote the 151 views in 3 min
29 s, and its check passed. All 151 have the checksums of the R14 build's
hand-off, so the 121 views of releases 1.0 to 1.4 still have those of run
R13.

5 Run V14: release run of 1.5.1
===============================

Release 1.5.1 is the third base with the reset patch (``signoff_r16.rst``).
On the R16 build at commit 588199b, in the project folder so that the lock
is compared, the sign-off command ran with ``--release`` at ``trg_top_b3``
from 22:11 to 22:34, into ``build/signoff/release_trg_top_b3_v14``, with
R16's record rows in the working tree and the pending list empty, as a
release run takes it. The verdict lines are in
``release_1_5/v14_trg_top_b3.txt``. The partition did not change, so run
V12 stands for it.

===============  =============  ======  ================================================
Level            Verdict        Time    Checks
===============  =============  ======  ================================================
trg_top_b3       SIGNOFF PASS   23.0 m  31 passed, the record, coverage and mutants
                                        among them
===============  =============  ======  ================================================

A release run judges the released bench alone, so the clock-gate bench,
whose reset rule the patch breaks, is not part of it. The released bench
caught 28 of 30 and 19 of 20 mutants, with the survivors of runs V11 and
V13 (8, 12 and 107)::

    PASS  mutants      2 of 2 items passed, 818 s
            note: survivor 8 (all): trg_top.v:138: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 12 (all): trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell
            note: survivor 107 (control): trg_range.v:68: u_arm_matrix.recognizer_enable inverted as the condition of 'if (recognizer_enable) begin', in the logic of u_range.recognizer[0].hit

The release run passes where the sign-off run of R16 stays open on the
clock-gate bench, so release 1.5.1 meets the release bars but is not
signed off by the sign-off run (README, status).
