.. ============================================================================
.. release_1_4.rst: release runs of version 1.4
.. ============================================================================

====================================
Release 1.4: the release runs
====================================

1 Runs
======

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

2 Verdicts
==========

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
