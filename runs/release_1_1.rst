.. ============================================================================
.. release_1_1.rst: release runs of version 1.1
.. ============================================================================

====================================
Release 1.1: the release runs
====================================

1 Runs
======

Release 1.1 is built from commit 7126116, the commit of run R8, and the
commits after it change only documents and records (``signoff.csv`` with
R8's figures among them). On the build of run R8, in the project folder so
that the lock is compared, the sign-off command ran with ``--release`` at
all three levels, one after the other, each into a folder of its own
(``build/signoff/release_LEVEL``). They started on commit 726cdf9, and the
commits made while they ran touched documents only.
The verdict lines are in ``release_1_1/``. ``make handoff`` had written the
43 hand-off views from the same build before, and its check passed.

2 Verdicts
==========

The verdicts are listed below.

==============  ============  ======  ================================================
Level           Verdict       Time    Checks
==============  ============  ======  ================================================
trg_engine      SIGNOFF PASS  4.3 m   28 passed, the record among them
trg_top         SIGNOFF PASS  12.0 m  31 passed
trg_top_eco1    SIGNOFF FAIL  11.8 m  31 passed; mutants fails on the pending row
==============  ============  ======  ================================================

A release run does not run the extra clock-gate bench (review case C6).
The ECO top's mutation draw therefore ran, and caught 28 of 30 and 20 of
20, as release 1.0's did. Its two survivors are the clock-gate terms that
only the clock-gate bench shows (the ``!started`` term of the engine enable
and the test enable of ``u_gate_engine0``). The check then failed on the
row of ``signoff/pending``::

    FAIL  mutants      2 of 3 items passed, 336 s
            fail pending/*: nothing fails under the pending row
            trg_top_eco1:mutants: remove the row

The row stands for the whole run, where the clock-gate bench's
random-start reset run stops the mutation check before its first mutant
(run R8). A release run leaves out exactly that bench, so no configuration
of this project can pass both: without the row the whole run fails, and
with it the release run fails. The row stays, because it lists a miss of
the whole run, and release 1.1 of the ECO top is not signed off.

3 Figures against the README
============================

The release runs' figures equal those of run R8, listed below against the
README.

==============================  ===================  ===================  ==========
Figure                          Release run          README (run R8)      Agree
==============================  ===================  ===================  ==========
trg_engine setup / hold (ns)    +0.329 / +0.087      +0.329 / +0.087      yes
trg_top setup / hold (ns)       +1.089 / +0.111      +1.089 / +0.111      yes
ECO top setup / hold (ns)       +0.724 / +0.111      +0.724 / +0.111      yes
mutants, engine                 29/30, 20/20         29/30, 20/20         yes
mutants, 1.0 top                28/30, 20/20         30/30, 20/20         see below
mutants, ECO top                28/30, 20/20         not drawn            see above
record, all three levels        within 2%            ``signoff.csv``      yes
==============================  ===================  ===================  ==========

The README's 30 of 30 at the 1.0 top is that of the whole run, whose
mutation check runs the clock-gate bench as well; the release run does
not, as in release 1.0.

4 Not run
=========

Flat timing and the other own checks are not part of a release run of the
sign-off command. They passed in run R8 on the same build.
