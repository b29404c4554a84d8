.. ============================================================================
.. release_1_3.rst: release run of version 1.3
.. ============================================================================

====================================
Release 1.3: the release run
====================================

1 Run
=====

Release 1.3 is built from commit ac7ee87, the commit of run R11, and the
commits after it change only documents and records (``signoff.csv`` with
R11's figures among them). On the build of run R11, in the project folder
so that the lock is compared, the sign-off command ran with ``--release``
at ``trg_top_b2_eco2`` into a folder of its own
(``build/signoff/release_trg_top_b2_eco2``), on the working tree of commit
ac7ee87 with documents and R11's rows of ``signoff.csv`` added. The verdict
lines are in ``release_1_3/``. ``make handoff`` then wrote the 90 hand-off
views from the same build in 1 min 54 s, and its check passed. The 73
views of releases 1.0 to 1.2 have the checksums of release 1.2's (run R10),
and the ECO 2 top adds 17: the views of a top, its spare map with the used
spares marked, its change list and its mask list.

2 Verdict
=========

===============  ============  ======  ================================================
Level            Verdict       Time    Checks
===============  ============  ======  ================================================
trg_top_b2_eco2  SIGNOFF PASS  11.6 m  33 passed, the record, levels, frozen and goals
                                       among them
===============  ============  ======  ================================================

The levels check found the partition's passing runs on the same GDS. A
release run does not run the extra clock-gate bench (review case C6), so
its mutation draw catches 28 of 30 and 20 of 20, as at the other tops in
runs V3 and V4. The two survivors are the clock-gate terms that only the
clock-gate bench shows, which the whole run R11 catches::

    PASS  mutants      2 of 2 items passed, 351 s
            note: survivor 8 (all): ... trg_top.v:138: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 12 (all): ... trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell

3 Figures against the README
============================

The release run's figures equal those of run R11, listed below against the
README.

==============================  ===================  ===================  ==========
Figure                          Release run          README (run R11)     Agree
==============================  ===================  ===================  ==========
setup / hold (ns)               +0.463 / +0.118      +0.463 / +0.118      yes
cells added, removed, moved,    0, 0, 0, 0           0, 0, 0, 0           yes
resized
nets rerouted                   124                  124                  yes
mutants                         28/30, 20/20         30/30 whole run      yes, as V4
record                          within 2%            ``signoff.csv``      yes
==============================  ===================  ===================  ==========

4 Not run
=========

Flat timing, the spare check, the mask comparison and the other own checks
are not part of a release run of the sign-off command. They passed in run
R11 on the same build.
