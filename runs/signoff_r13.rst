.. ============================================================================
.. signoff_r13.rst: sign-off of release 1.4 at all eight levels
.. ============================================================================

=====================================================
Run R13: sign-off of release 1.4
=====================================================

1 Run
=====

Commit c42381c, a clean checkout in the project folder so that the lock
is compared, from an empty build folder with 4 threads: ``make signoff
SIGNOFF_FLAGS=--record`` (139 min). The run builds and judges the 1.0
levels, the ECO 1 top, the second base, the ECO 2 top and the speed grade
(``trg_engine_g125``, ``trg_top_g125``) in that order. The commit holds
the grade's released bench (``grade/g125/tb.patch``), the placement of the
bank clock gates at the grade top (run SK1, ``g125_skew.rst``) and an
empty ``tb/pending``. The verdict lines are in ``signoff_r13/``, with the
grade's flat reports, idle power, IR sums and figures.

The routed DEFs and GDS files of the six released levels and of
``trg_engine_g125`` are equal byte for byte to run R12's, and the grade
top's to run SK1's. The run changed only the grade top's rows of
``signoff.csv`` (commit f0064a0).

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all eight levels.

=================  =============  ======  ===============================
Level              Verdict        Checks  Mutants, all and control
=================  =============  ======  ===============================
trg_engine         SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top            SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_eco1       SIGNOFF PASS   31      30 of 30, 20 of 20
trg_engine_b2      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_b2         SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_b2_eco2    SIGNOFF PASS   32      30 of 30, 20 of 20
trg_engine_g125    SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_g125       SIGNOFF PASS   30      30 of 30, 20 of 20
=================  =============  ======  ===============================

Every own check passed at every level, the grade's flat timing on both
extractions among them, and ``make signoff`` ended with exit 0. The
pending list was empty.

3 Speed grade
=============

The grade's figures beside the ECO 2 top are listed below. The table is
written by ``make figures-g125`` (``scripts/eco1_figures.py``, generated
output, ``signoff_r13/figures_g125.rst``). Flat figures are on the
router's extraction, then on the sign-off command's.

======================================  ===============================  ===============================
Figure                                  ECO 2                            125 MHz
======================================  ===============================  ===============================
sign-off command                        PASS, 32 passed                  PASS, 30 passed
setup WNS at ss, sign-off (ns)          +0.463                           +0.089
hold WNS at ff, sign-off (ns)           +0.118                           +0.102
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.128 / +0.228
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.110 / +0.102
flat clock insertion, ss (ns)           4.357 / 4.491                    4.695 / 4.900
flat clock skew, ss (ns)                0.490 / 0.561                    0.532 / 0.650
flat clock-pin slew, tt (ps)            124.0 / 129.1                    113.2 / 107.1
worst top side, func ss (ns)            4.191 / 4.141                    3.833 / 3.810
trigger to STATUS[11:8], late ss (ns)   3.983 / 3.923                    3.065 / 3.034
idle power ratio                        7.71%                            7.68%
IR VPWR top + engine (%)                0.2136 + 0.0041 = 0.2177         0.2431 + 0.0049 = 0.2480
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2051         0.2442 + 0.0028 = 0.2470
scan chains, own flops 0 to 7           398 398 397 397 397 397 397 397  438 438 438 438 438 438 438 438
======================================  ===============================  ===============================

The partition signed off at +0.228 ns setup and +0.128 ns hold, as in R12,
and the top at +0.089 ns and +0.102 ns (+0.121 and +0.113 ns in R12). The
sign-off command counted 24,386 placed cells in each engine and 21,069 at
the top, 118,613 in all, against 95,000 in the plan. Its own clock check
at the top passed with a skew of 0.611 ns (0.776 ns in R12), measured over
the top's registers and the engines' clock pins with their views'
insertion. The worst late delay of the top's side is 3.833 ns of 4.8 ns,
on the register bus at ``u_engine2``. Every own check of the grade passed:
floorplan (utilization 57.38%, at most 60%), scan chains and shift, routed
slack, spare check at both levels, the four-state reset check with the
flags watched, SRAM read-data loads (512 nets, least margin 10.02 fF),
idle power, IR at every position, and the bar of +0.45 ns on every path
class at placement (``check-classes-g125``).

4 Clock skew
============

Flat timing of the grade on the sign-off command's parasitics gave, at
ss::

    top clk registers               3406     4.289     4.577     4.900
    SRAM clk0 pins                     8     4.559     4.648     4.806
    u_engine0 registers             3202     4.382     4.403     4.425
    u_engine2 registers             3202     4.250     4.271     4.294
    insertion, all sinks           16329                         4.900  limit 6.800  pass
    skew, all sinks                                              0.650  limit 0.800  pass

On the router's extraction the sinks spread from 4.163 to 4.695 ns
(0.532 ns). These are run SK1's figures, since the layout is the same.
The latest sinks are still the recognizer's registers, and the earliest
are ``u_engine2``'s.

5 Mutation draw
===============

The whole run counts both extra benches of the top. The released bench of
the grade alone caught 28 of the top's 30 (93.3%) and 20 of 20 in control
logic, and 29 of the partition's 30 and 20 of 20. The three survivors of
run V7 on the grade's patch are now caught by released runs: the counter
action's level term by ``arm_paths +grade=actions``, the counter's wrap
term by ``flags +grade=limits`` and the nibble compare by ``rearm
+grade=ranges,edges``. The release runs are in ``release_1_4.rst``.
