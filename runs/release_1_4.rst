.. ============================================================================
.. release_1_4.rst: release runs of version 1.4
.. ============================================================================

====================================
Release 1.4: the release runs
====================================

Runs V6 and V7 judged the build of run R12 with the locked bench, and V7
missed the release bar on mutants. Runs V8 and V9 judged the build of run
R13 with the grade's released bench, and both passed (section 3).

1 Runs V6 and V7
================

On the build of run R12 (commit f8f4cf8), in the project folder so that
the lock is compared, the sign-off command ran with ``--release`` at
``trg_engine_g125`` (run V6) and at ``trg_top_g125`` (run V7), each into a
folder of its own (``build/signoff/release_trg_engine_g125``,
``build/signoff/release_trg_top_g125``), with R12's rows of
``signoff.csv`` in the working tree. The verdict lines are in
``release_1_4/``. ``make handoff`` then wrote the 121 hand-off views from
the same build in 2 min 8 s, and its check passed. Of the 90 views of
releases 1.0 to 1.3, 89 have release 1.3's checksums; the ECO 2 top's mask
list differs only in its column of seconds that each layer's comparison
took. The grade adds 31 views: those of a partition and a top, both spare
maps and its budget table.

2 Verdicts of V6 and V7
=======================

===============  =============  ======  ================================================
Level            Verdict        Time    Checks
===============  =============  ======  ================================================
trg_engine_g125  SIGNOFF PASS   5.7 m   28 passed, the record among them
trg_top_g125     SIGNOFF FAIL   13.2 m  30 passed, the record and levels among them;
                                        mutants failed
===============  =============  ======  ================================================

A release run judges the released bench alone, without the extra benches.
At the partition its draw caught 29 of 30 and 20 of 20, as in the whole
run. At the top it caught 25 of 30, one short of the 26 that the release
takes::

    FAIL  mutants      1 of 2 items passed, 392 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 7 (all): trg_top.v:141: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 10 (all): trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell
            note: survivor 22 (all): trg_engine_pair.v:110: u_engine2.pair[2].u_pair.level[0] stuck at 0 in '{2{level[l]}} & counter_actions[4*l +: 2]'
            note: survivor 25 (all): trg_engine_pair.v:164: 'reached_hold && !counter_full' stuck at 1
            note: survivor 29 (all): trg_range.v:33: bit 1 of 'left & ~right' stuck at 0 in 'equal[3] & equal[2] & above[1]'

Survivors 7 and 10 are the clock-gate terms that only the clock-gate bench
shows (runs V3 to V5 had the same two). Survivors 22, 25 and 29 lie in the
grade's patch, and the grade bench catches each of them in run R12 (finding
G5 of the design review). The released bench is locked and the design is
not changed to remove a mutant, so the release bar at the top is not met,
and release 1.4 is not signed off for release. Every other check of both
release runs passed.

3 Runs V8 and V9
================

On the build of run R13 (commit c42381c), in the project folder so that
the lock is compared, the sign-off command ran with ``--release`` at
``trg_engine_g125`` (run V8) and at ``trg_top_g125`` (run V9), each into a
folder of its own (``build/signoff/release_trg_engine_g125``,
``build/signoff/release_trg_top_g125``). V9 ran with R13's rows of
``signoff.csv`` committed (commit f0064a0); V8 ran before that commit, and
R13 had left the partition's rows unchanged. The verdict lines are in
``release_1_4/v8_trg_engine_g125.txt`` and ``v9_trg_top_g125.txt``. The
pending list was empty.

===============  =============  ======  ================================================
Level            Verdict        Time    Checks
===============  =============  ======  ================================================
trg_engine_g125  SIGNOFF PASS   5.0 m   28 passed, the record among them
trg_top_g125     SIGNOFF PASS   12.9 m  31 passed, the record, levels and mutants among
                                        them
===============  =============  ======  ================================================

The release runs judge the grade's released bench alone. At the partition
it caught 29 of 30 (96.7%) and 20 of 20; the survivor is the timer's wrap
term (``pair[6].timer[27]`` inverted in ``&timer``), which only a timer
near all ones reaches. At the top it caught 27 of 30 (90.0%) and 20 of
20::

    PASS  mutants      2 of 2 items passed, 392 s
            note: survivor 6 (all): trg_regs.v:295: bit 3 of 'arm_request | clear' stuck at 0 in '~(arm_request | clear)', in the logic of u_regs.seen
            note: survivor 7 (all): trg_top.v:141: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 10 (all): trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell

Survivors 7 and 10 are the clock-gate terms that only the clock-gate bench
shows, as in runs V3 to V7. Survivor 6 sits in the term of ECO 2's
``SEEN`` flag of engine 3 that an arming or a clear resets. R13's whole
run proved that mutant equivalent to the design and did not count it,
while the release run of the same draw left it as a survivor, because its
proof there ran out of CPU time (``g125_mutant6.rst``). The three mutants of V7 on the grade's patch were
caught by the released runs ``arm_paths +grade=actions``, ``flags
+grade=limits`` and ``rearm +grade=ranges,edges``.

``make handoff`` then wrote the 121 hand-off views from the R13 build in
2 min 23 s, and its check passed. Against R12's views, the grade top's 13
layout and timing views changed with its new layout, the grade's budget
table changed in its title line, and the ECO 2 mask list lost its column
of seconds. Every other view, the grade partition's among them, kept its
checksum.
