.. ============================================================================
.. release_1_2.rst: release runs of version 1.2
.. ============================================================================

====================================
Release 1.2: the release runs
====================================

1 Runs
======

Release 1.2 is built from commit 04b03b3, the commit of run R10, and the
commits after it change only documents and records (``signoff.csv`` with
R10's figures among them). On the build of run R10, in the project folder
so that the lock is compared, the sign-off command ran with ``--release``
at both second-base levels, one after the other, each into a folder of its
own (``build/signoff/release_LEVEL``). They started on commit 2519182, and
the commits made while they ran touched documents only. The verdict lines
are in ``release_1_2/``. ``make handoff`` then wrote the 73 hand-off views
from the same build in 1 min 11 s, and its check passed. The 43 views of
releases 1.0 and 1.1 have the checksums of release 1.1.1's (run R9), and
the second base's pin order equals release 1.0's.

2 Verdicts
==========

The verdicts are listed below.

==============  ============  ======  ================================================
Level           Verdict       Time    Checks
==============  ============  ======  ================================================
trg_engine_b2   SIGNOFF PASS  4.2 m   28 passed, the record among them
trg_top_b2      SIGNOFF PASS  10.1 m  31 passed, the record and levels among them
==============  ============  ======  ================================================

The top's levels check found the partition's release run passed on the
same GDS. A release run does not run the extra clock-gate bench (review
case C6), so its mutation draw at the top catches 28 of 30 and 20 of 20,
as at the 1.0 and ECO tops in run V3. The two survivors are the clock-gate
terms that only the clock-gate bench shows, which the whole run R10
catches::

    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 7 (all): ... trg_top.v:138: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 12 (all): ... trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell

The partition's draw catches 29 of 30 and 20 of 20, its survivor the
unreachable ``!disarm_request``.

3 Figures against the README
============================

The release runs' figures equal those of run R10, listed below against the
README.

==============================  ===================  ===================  ==========
Figure                          Release run          README (run R10)     Agree
==============================  ===================  ===================  ==========
engine b2 setup / hold (ns)     +0.402 / +0.089      +0.402 / +0.089      yes
top b2 setup / hold (ns)        +0.787 / +0.118      +0.787 / +0.118      yes
mutants, partition              29/30, 20/20         29/30, 20/20         yes
mutants, top                    28/30, 20/20         30/30 whole run      yes, as V3
record, both levels             within 2%            ``signoff.csv``      yes
==============================  ===================  ===================  ==========

4 Not run
=========

Flat timing, the spare check and the other own checks are not part of a
release run of the sign-off command. They passed in run R10 on the same
build.
