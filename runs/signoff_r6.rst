.. ============================================================================
.. signoff_r6.rst: whole sign-off with the budget view and the new tree
.. ============================================================================

==============================================
Run R6: sign-off with budgets held at the top
==============================================

1 Run
=====

Commit 02c9b28, in the project folder so that the lock is compared, from an
empty build folder with 4 threads: ``make signoff SIGNOFF_FLAGS=--record``,
which builds both levels to GDS, runs the own checks, and then the sign-off
command at both levels (24 min 23 s in all, 14 min of it the top's
sign-off). The layout is that of run B7. The verdict lines are in
``signoff_r6/``.

2 Results
=========

Both levels gave SIGNOFF PASS, 27 checks at the partition and 30 at the top,
and every own check passed. The main figures are listed below against run
R4.

================================  ===============  ===============
Figure                            R4 (afe76f5)     R6 (02c9b28)
================================  ===============  ===============
trg_engine setup / hold (ns)      +0.429 / +0.086  +0.329 / +0.087
trg_top setup / hold (ns)         +0.195 / +0.125  +1.089 / +0.111
top clock-pin slew, tt (ps)       145.3            108.5
top clock skew / latency (ns)     0.598 / n/a      0.348 / 3.980
engine clock-pin slew, tt (ps)    n/a              99.3
flat worst top side, ss (ns)      5.998            4.218
flat skew / insertion, ss (ns)    0.417 / 4.336    0.472 / 4.033
idle power ratio                  7.06%            7.54%
placed cells, both levels         93,426           95,735
================================  ===============  ===============

The flat figures are from the router's extraction. The placed cells are
the top's 17,331 and four engines of 19,601 each. The ECO stage found no
clock pin over 135 ps at tt and no setup or hold miss, and changed no cell.

3 Left over
===========

``trg_regs`` was still kept out of the top's mutants in this run (28 of
30, 20 of 20). The IR figures still feed every top strap along its length.
Both are taken up in run R7.
