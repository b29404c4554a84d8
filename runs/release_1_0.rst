.. ============================================================================
.. release_1_0.rst: release runs of version 1.0
.. ============================================================================

====================================
Release 1.0: the release runs
====================================

1 Runs
======

Release 1.0 is built from commit 713b59d, which holds the flow of run R7
(commit 902c4a2) and its recorded figures. On the build of run R7, in the
project folder so that the lock is compared, the sign-off command ran with
``--release`` at both levels, each into a folder of its own
(``build/signoff/LEVEL.release``). The verdict lines are in
``release_1_0/``. ``make handoff`` then wrote the 29 hand-off views from the
same build in 24 s, and its check passed.

2 Verdicts
==========

Both levels gave SIGNOFF PASS under the release bars: 28 checks at
``trg_engine`` and 31 at ``trg_top``, the record check among them, which
holds the run's main figures within 2% of ``signoff.csv``. The figures
equal those of run R7, listed below against the README.

==============================  ===================  ===================  ==========
Figure                          Release run          README (run R7)      Agree
==============================  ===================  ===================  ==========
trg_engine setup / hold (ns)    +0.329 / +0.087      +0.329 / +0.087      yes
trg_top setup / hold (ns)       +1.089 / +0.111      +1.089 / +0.111      yes
clock-pin slew at tt (ps)       99.3 / 108.5         99.3 / 108.5         yes
IR drop, engine / top           0.003% / 0.207%      0.003% / 0.207%      yes
mutants, engine                 29/30, 20/20         29/30, 20/20         yes
mutants, top                    28/30, 20/20         30/30, 20/20         see below
==============================  ===================  ===================  ==========

A release run does not run the extra clock-gate bench (review case C6), so
the two clock-gate survivors of the top's draw stand again in it: the
``!started`` term of the engine enable (``rtl/trg_top.v`` line 137) and the
test enable of ``u_gate_engine0`` (``rtl/trg_clock_gate.v`` line 16). The
README's 30 of 30 is that of the whole run R7, where the mutation check runs
the clock-gate bench as well. Both scores pass the 85% and 70% bars.

3 Not run
=========

Flat timing and the other own checks are not part of a release run of the
sign-off command. They passed in run R7 on the same build.
