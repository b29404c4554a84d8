.. ============================================================================
.. release_1_1_1.rst: release runs of version 1.1.1
.. ============================================================================

====================================
Release 1.1.1: the release runs
====================================

1 Runs
======

Release 1.1.1 is built from commit b7e7aba, the commit of run R9, and the
commits after it change only documents and records (``signoff.csv`` with
R9's figures among them). On the build of run R9, in the project folder so
that the lock is compared, the sign-off command ran with ``--release`` at
all three levels, one after the other, each into a folder of its own
(``build/signoff/release_LEVEL``). They started on commit 30d26a6, and the
commits made while they ran touched documents only. The verdict lines are
in ``release_1_1_1/``. ``make handoff`` then wrote the 43 hand-off views
from the same build, its check passed, and every view has the checksum of
release 1.1's (run R8).

2 Verdicts
==========

The verdicts are listed below.

==============  ============  ======  ================================================
Level           Verdict       Time    Checks
==============  ============  ======  ================================================
trg_engine      SIGNOFF PASS  3.8 m   28 passed, the record among them
trg_top         SIGNOFF PASS  9.9 m   31 passed
trg_top_eco1    SIGNOFF PASS  10.3 m  32 passed, the frozen check and goals among
                                      them
==============  ============  ======  ================================================

A release run does not run the extra clock-gate bench (review case C6), so
its mutation draw at both tops catches 28 of 30 and 20 of 20. The two
survivors are the clock-gate terms that only the clock-gate bench shows,
which the whole run R9 catches::

    PASS  mutants      2 of 2 items passed, 344 s
            note: survivor 7 (all): ... trg_top.v:138: u_capture.started stuck at 0 in '!started', in the logic of engine_enable
            note: survivor 12 (all): ... trg_clock_gate.v:16: u_engine0.scan_en inverted at pin SCE of u_gate_engine0.drive4.u_cell

3 Figures against the README
============================

The release runs' figures equal those of run R9, listed below against the
README.

==============================  ===================  ===================  ==========
Figure                          Release run          README (run R9)      Agree
==============================  ===================  ===================  ==========
trg_engine setup / hold (ns)    +0.329 / +0.087      +0.329 / +0.087      yes
trg_top setup / hold (ns)       +1.089 / +0.111      +1.089 / +0.111      yes
ECO top setup / hold (ns)       +0.724 / +0.111      +0.724 / +0.111      yes
mutants, engine                 29/30, 20/20         29/30, 20/20         yes
mutants, 1.0 and ECO top        28/30, 20/20         28/30 release run,   yes
                                                     30/30 whole run
record, all three levels        within 2%            ``signoff.csv``      yes
==============================  ===================  ===================  ==========

4 Not run
=========

Flat timing and the other own checks are not part of a release run of the
sign-off command. They passed in run R9 on the same build.
