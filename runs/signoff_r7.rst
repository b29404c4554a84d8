.. ============================================================================
.. signoff_r7.rst: sign-off of the release candidate
.. ============================================================================

==============================================
Run R7: sign-off of the release candidate
==============================================

1 Run
=====

Commit 902c4a2, in the project folder so that the lock is compared, from an
empty build folder with 4 threads: ``make signoff SIGNOFF_FLAGS=--record``
(21 min 24 s). It builds both levels to GDS with the ECO stage, writes the
IR feed points, runs the own checks, the sign-off command at both levels,
and the flat check again on the command's parasitics. The commit adds to
run R6 the byte-lane change of ``trg_regs`` with ``trg_regs`` in the
mutation draw, the reset and clock-gate benches (run T1) and the IR feed
points (run IR1). The verdict lines are in ``signoff_r7/``, and the
recorded figures in ``signoff.csv`` (commit 713b59d).

2 Results
=========

Both levels gave SIGNOFF PASS, 27 checks at the partition and 30 at the
top, with the lock compared, and every own check passed. The main figures
are listed below against runs R4 and R6.

=================================  ===============  ===============  ===============
Figure                             R4 (afe76f5)     R6 (02c9b28)     R7 (902c4a2)
=================================  ===============  ===============  ===============
trg_engine setup / hold (ns)       +0.429 / +0.086  +0.329 / +0.087  +0.329 / +0.087
trg_top setup / hold (ns)          +0.195 / +0.125  +1.089 / +0.111  +1.089 / +0.111
top clock-pin slew, tt (ps)        145.3            108.5            108.5
engine clock-pin slew, tt (ps)     n/a              99.3             99.3
mutants, engine                    29/30, 20/20     29/30, 20/20     29/30, 20/20
mutants, top                       28/30, 20/20     28/30, 20/20     30/30, 20/20
                                   (trg_regs kept)  (trg_regs kept)  (all drawn)
IR drop top / engine, per rail     0.047 / 0.004%   0.047 / 0.003%   0.207 / 0.003%
                                   (every strap)    (every strap)    (edge feeds)
flat worst top side, ss (ns)       5.998            4.218            4.218 / 4.140
flat skew, ss (ns)                 0.417            0.472            0.472 / 0.367
flat insertion, ss (ns)            4.336            4.033            4.033 / 4.000
flat setup WNS, ss (ns)            +0.283           +0.160           +0.160 / +0.327
idle power ratio                   7.06%            7.54%            7.54%
=================================  ===============  ===============  ===============

Where R7 gives two flat figures, the first is on the router's extraction
and the second on the sign-off command's. The ECO stage found no clock pin
over 135 ps at tt and no setup or hold miss, and changed no cell. The
engine's IR figure is that of ``u_engine0``, the position that the
configuration takes. ``make ir-positions`` on the same build gives every
position, listed below (per cent of the supply).

==========  ==========  ==========
Position    VPWR        VGND
==========  ==========  ==========
u_engine0   0.0029      0.0015
u_engine1   0.0029      0.0014
u_engine2   0.0027      0.0015
u_engine3   0.0028      0.0015
==========  ==========  ==========

With the top's 0.2066% on ``VPWR`` and 0.2059% on ``VGND``, the two levels
add up to 0.210% and 0.207% against the 3% limit.

3 Port budgets before and after
===============================

The worst top-side delay of each interface group at each position is
listed below, late at ss and early at ff, in ns. The table before the
change is that of run FT2 on the layout of R4 (``flat_ft2.rst``), where
the register bus into ``u_engine0`` and ``u_engine1`` and the trigger out of
every engine were over the 5.5 ns budget. After the change, on the
router's extraction:

.. code-block:: text

    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    Interface     func, budget 5.5 ns                                         scan, budget 30 ns
    ------------  ----------------------------------------------------------  --------------------------------------------------------------
    group         u_engine0      u_engine1      u_engine2      u_engine3      u_engine0       u_engine1       u_engine2       u_engine3
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    events        2.882 / 0.237  2.043 / 0.182  1.194 / 0.207  1.923 / 0.182  2.882 / 0.237   2.043 / 0.182   1.194 / 0.207   1.923 / 0.182
    register bus  3.998 / 0.375  4.075 / 0.350  3.984 / 0.271  3.180 / 0.366  3.998 / 0.375   4.075 / 0.350   3.984 / 0.271   3.180 / 0.366
    reset         4.183 / 1.144  3.592 / 0.992  3.983 / 1.108  4.218 / 1.152  unclocked       unclocked       unclocked       unclocked
    arm in        2.301 / 0.581  1.902 / 0.356  1.573 / 0.370  2.266 / 0.572  2.301 / 0.581   1.902 / 0.356   1.573 / 0.370   2.266 / 0.572
    read data     3.710 / 0.427  3.842 / 0.432  3.750 / 0.307  3.754 / 0.470  3.710 / 0.427   3.842 / 0.432   3.750 / 0.307   3.754 / 0.470
    arm out       3.815 / 0.313  3.739 / 0.277  3.562 / 0.267  3.712 / 0.294  3.815 / 0.313   3.739 / 0.277   3.562 / 0.267   3.712 / 0.294
    trigger       3.985 / 0.427  4.024 / 0.526  4.057 / 0.418  4.047 / 0.552  3.985 / 0.427   4.024 / 0.526   4.057 / 0.418   4.047 / 0.552
    test          3.002 / 0.237  3.049 / 0.376  4.005 / 0.372  3.489 / 0.323  11.150 / 0.237  11.197 / 0.376  12.153 / 0.372  11.637 / 0.323
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============

and on the sign-off command's extraction:

.. code-block:: text

    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    Interface     func, budget 5.5 ns                                         scan, budget 30 ns
    ------------  ----------------------------------------------------------  --------------------------------------------------------------
    group         u_engine0      u_engine1      u_engine2      u_engine3      u_engine0       u_engine1       u_engine2       u_engine3
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    events        2.949 / 0.226  2.142 / 0.199  1.209 / 0.189  1.892 / 0.163  2.949 / 0.226   2.142 / 0.199   1.209 / 0.189   1.892 / 0.163
    register bus  4.026 / 0.366  4.140 / 0.348  3.922 / 0.268  3.110 / 0.349  4.026 / 0.366   4.140 / 0.348   3.922 / 0.268   3.110 / 0.349
    reset         4.102 / 1.124  3.520 / 0.974  3.834 / 1.081  4.096 / 1.118  unclocked       unclocked       unclocked       unclocked
    arm in        2.324 / 0.601  1.915 / 0.354  1.495 / 0.353  2.237 / 0.549  2.324 / 0.601   1.915 / 0.354   1.495 / 0.353   2.237 / 0.549
    read data     3.731 / 0.442  3.766 / 0.440  3.741 / 0.324  3.744 / 0.501  3.731 / 0.442   3.766 / 0.440   3.741 / 0.324   3.744 / 0.501
    arm out       3.784 / 0.328  3.669 / 0.280  3.522 / 0.290  3.719 / 0.336  3.784 / 0.328   3.669 / 0.280   3.522 / 0.290   3.719 / 0.336
    trigger       3.931 / 0.441  3.976 / 0.538  4.030 / 0.442  4.048 / 0.588  3.931 / 0.441   3.976 / 0.538   4.030 / 0.442   4.048 / 0.588
    test          3.032 / 0.236  3.080 / 0.362  4.013 / 0.389  3.469 / 0.294  11.180 / 0.236  11.228 / 0.362  12.161 / 0.389  11.617 / 0.294
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============

Every group meets its budget at every position, in both modes, on both
extractions. The reset in mode scan is under a path-delay exception and has
no clock to count from, so only its slack is judged (+43 ns and more).

4 Left over
===========

The engine's mutation check leaves one survivor, ``!disarm_request`` stuck
at 0 in the arming term of ``rtl/trg_engine_seq.v`` line 129. The top
cannot produce an arm and a disarm request at one engine in the same cycle:
the arm matrix drops an arm request in the cycle of that engine's software
disarm (``rtl/trg_arm_matrix.v`` line 55) and registers both together, so
no test at the top can reach the case. The clock-gate bench runs in the
mutation check only (review case C6 and run T1 give its limits).
