.. ============================================================================
.. signoff_r8.rst: sign-off of release 1.1, the ECO 1 top included
.. ============================================================================

=====================================================
Run R8: sign-off of release 1.1
=====================================================

1 Run
=====

Commit 7126116, in the project folder so that the lock is compared, from an
empty build folder with 4 threads: ``make signoff SIGNOFF_FLAGS=--record``
(49 min 35 s). It builds both 1.0 levels to GDS from the frozen RTL and
flow, runs their own checks and the sign-off command at ``trg_engine`` and
``trg_top``, then patches the sources, runs the ECO stage on the routed 1.0
top (run E4's stage), and runs the sign-off command at ``trg_top_eco1`` and
every own check on the ECO top. The IR check runs at all four engine
positions for each top. The verdict lines are in ``signoff_r8/``, and the
recorded figures in ``signoff.csv`` (commit 726cdf9).

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all three levels
(52 locked files, none changed).

==============  =============  ======  ==============================================
Level           Verdict        Checks  Open
==============  =============  ======  ==============================================
trg_engine      SIGNOFF PASS   27      none
trg_top         SIGNOFF PASS   30      none
trg_top_eco1    SIGNOFF OPEN   30      mutants: the check stops before its first
                                       mutant (``signoff/pending``)
==============  =============  ======  ==============================================

Every own check passed on both tops: floorplan, scan chains, routed slack
(1.0 levels), scan shift through every chain, the four-state reset check
(with ``u_regs.triggered`` known after reset on the ECO top, RTL and
netlist), flat timing on both extractions, idle power and the IR sum. The
ECO top's frozen check found 0 changes to placement, pins, pin order and
outline, and its goals hold: 27 cells added (at most 27), 322 nets rerouted
(at most 322), 0 cells moved.

The mutation check of ``trg_top_eco1`` stops with no mutant on::

    OPEN  mutants      0 of 1 items passed, 154 s
            error run: with no mutant on, run test=resets,start=subsystem,
            verilator+rand+reset+2,gates of trg_gate_tb does not pass on the RTL
            as Yosys reads it: BENCH FAIL resets: cycle 104 (971.616 ns)

This is review case C7 (the gated range registers keep their random start
when the core reset is low from time 0 without an edge), drawn by the ECO's
changed flattened design. Run T2 gives the draws with that run left out.

3 Figures beside release 1.0
============================

Both tops of this run are listed below. The table is written by
``make figures-eco1`` (``scripts/eco1_figures.py``, generated output).

======================================  ===============================  ===============================
Figure                                  release 1.0                      ECO 1
======================================  ===============================  ===============================
sign-off command                        PASS, 30 passed                  OPEN, 30 passed
setup WNS at ss, sign-off (ns)          +1.089                           +0.724
hold WNS at ff, sign-off (ns)           +0.111                           +0.111
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.160 / +0.327                  +0.160 / +0.327
flat hold WNS, worst (ns)               +0.111 / +0.110                  +0.111 / +0.110
flat clock insertion, ss (ns)           4.033 / 4.000                    4.033 / 4.000
flat clock skew, ss (ns)                0.472 / 0.367                    0.472 / 0.367
flat clock-pin slew, tt (ps)            114.4 / 108.5                    114.4 / 108.6
top clk register sinks                  3068                             3072
worst top side, func ss (ns)            4.218 / 4.140                    4.219 / 4.145
trigger group, late ss / early ff (ns)  4.057 / 0.418 (4.048 / 0.441)    4.050 / 0.418 (4.040 / 0.441)
trigger to STATUS[11:8], late ss (ns)   - / -                            3.605 / 3.549
idle power ratio                        7.54%                            7.57%
IR VPWR top + engine (%)                0.2066 + 0.0029 = 0.2095         0.2067 + 0.0029 = 0.2097
IR VGND top + engine (%)                0.2059 + 0.0015 = 0.2074         0.2060 + 0.0015 = 0.2075
scan chains, own flops 0 to 7           396 396 396 396 396 396 395 395  396 396 396 397 397 396 396 396
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off command's
(after the slash, or in parentheses). Both tops leave the partition's
figures as they were: engine setup +0.329 ns and hold +0.087 ns, 29 of 30
and 20 of 20 mutants, IR 0.0029% and 0.0015% at its worst position. The
new path from each engine's ``eng_trigger`` to its ``STATUS`` bit takes at
most 3.605 ns late at ss on the router's extraction (3.549 ns on the
sign-off command's) within the trigger group's 5.5 ns. The four flags are
clocked at 3.86 to 3.88 ns at ss, inside the spread of the top's other
``clk`` registers (3.56 to 3.88 ns).

4 Port budgets of the ECO top
=============================

The worst top-side delay of each interface group at each position, late at
ss and early at ff in ns, is listed below on the router's extraction. The
trigger group includes the new paths to ``STATUS``.

.. code-block:: text

    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    Interface     func, budget 5.5 ns                                         scan, budget 30 ns
    ------------  ----------------------------------------------------------  --------------------------------------------------------------
    group         u_engine0      u_engine1      u_engine2      u_engine3      u_engine0       u_engine1       u_engine2       u_engine3
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    events        2.883 / 0.237  2.045 / 0.182  1.194 / 0.209  1.923 / 0.182  2.883 / 0.237   2.045 / 0.182   1.194 / 0.209   1.923 / 0.182
    register bus  4.005 / 0.375  4.080 / 0.352  3.985 / 0.271  3.406 / 0.366  4.005 / 0.375   4.080 / 0.352   3.985 / 0.271   3.406 / 0.366
    reset         4.183 / 1.144  3.592 / 0.992  3.985 / 1.108  4.219 / 1.153  unclocked       unclocked       unclocked       unclocked
    arm in        2.301 / 0.581  1.903 / 0.356  1.590 / 0.372  2.275 / 0.573  2.301 / 0.581   1.903 / 0.356   1.590 / 0.372   2.275 / 0.573
    read data     3.710 / 0.432  3.948 / 0.421  3.742 / 0.305  3.744 / 0.479  3.710 / 0.432   3.948 / 0.421   3.742 / 0.305   3.744 / 0.479
    arm out       3.811 / 0.313  3.736 / 0.277  3.563 / 0.265  3.708 / 0.291  3.811 / 0.313   3.736 / 0.277   3.563 / 0.265   3.708 / 0.291
    trigger       3.978 / 0.427  4.018 / 0.526  4.050 / 0.418  4.040 / 0.552  3.978 / 0.427   4.018 / 0.526   4.050 / 0.418   4.040 / 0.552
    test          3.002 / 0.237  3.049 / 0.376  4.006 / 0.372  3.489 / 0.323  11.150 / 0.237  11.197 / 0.376  12.154 / 0.372  11.637 / 0.323
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============

On the sign-off command's extraction:

.. code-block:: text

    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    Interface     func, budget 5.5 ns                                         scan, budget 30 ns
    ------------  ----------------------------------------------------------  --------------------------------------------------------------
    group         u_engine0      u_engine1      u_engine2      u_engine3      u_engine0       u_engine1       u_engine2       u_engine3
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============
    events        2.950 / 0.226  2.143 / 0.199  1.209 / 0.191  1.892 / 0.163  2.950 / 0.226   2.143 / 0.199   1.209 / 0.191   1.892 / 0.163
    register bus  4.029 / 0.366  4.145 / 0.351  3.922 / 0.268  3.320 / 0.349  4.029 / 0.366   4.145 / 0.351   3.922 / 0.268   3.320 / 0.349
    reset         4.102 / 1.124  3.520 / 0.974  3.836 / 1.081  4.097 / 1.118  unclocked       unclocked       unclocked       unclocked
    arm in        2.325 / 0.602  1.915 / 0.354  1.515 / 0.356  2.247 / 0.549  2.325 / 0.602   1.915 / 0.354   1.515 / 0.356   2.247 / 0.549
    read data     3.702 / 0.441  3.913 / 0.429  3.734 / 0.321  3.734 / 0.516  3.702 / 0.441   3.913 / 0.429   3.734 / 0.321   3.734 / 0.516
    arm out       3.778 / 0.328  3.664 / 0.280  3.523 / 0.288  3.714 / 0.333  3.778 / 0.328   3.664 / 0.280   3.523 / 0.288   3.714 / 0.333
    trigger       3.923 / 0.441  3.969 / 0.538  4.022 / 0.442  4.040 / 0.588  3.923 / 0.441   3.969 / 0.538   4.022 / 0.442   4.040 / 0.588
    test          3.032 / 0.237  3.080 / 0.362  4.014 / 0.389  3.469 / 0.294  11.180 / 0.237  11.228 / 0.362  12.162 / 0.389  11.618 / 0.294
    ============  =============  =============  =============  =============  ==============  ==============  ==============  ==============

Every group meets its budget at every position, in both modes, on both
extractions.

5 Scan chains of the ECO top
============================

The ECO stage's chain report (``build/trg_top_eco1/scan_chains.txt``)
gives the top's own flops below. The scan check traced every chain on the
ECO netlist and found it equal to the report and within one flop of
release 1.0, and scan shift passed through every chain at these lengths.

=====  ==========  ==========  ============================================
Chain  1.0 flops   1.1 flops   Sections
=====  ==========  ==========  ============================================
0-2    396         396         engine, ``clk``
3, 4   396         397         engine, ``clk``
5      396         396         engine, ``clk``
6      395         396         engine, ``clk``
7      395         396         engine, ``clk`` (297), lockup, ``axi_clk``
                               (99)
=====  ==========  ==========  ============================================

6 Not run
=========

The ECO top's mutants were not drawn (section 2). Gate-level simulation of
the ECO netlist ran only as the sign-off command's gate simulation check
(24 of 24). The hand-off views were written from this build afterwards
(``make handoff``, 43 views, check passed).
