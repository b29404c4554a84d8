.. ============================================================================
.. signoff_r14.rst: sign-off of release 1.5 at all ten levels
.. ============================================================================

==================================
Run R14: sign-off of release 1.5
==================================

1 Run
=====

A clean checkout in the project folder, so that the lock is compared, from
an empty build folder with 4 threads: ``make signoff
SIGNOFF_FLAGS=--record``, started at 03:15 at commit d62191b. The recipe
builds and judges the 1.0 levels, the ECO 1 top, the second base, the
ECO 2 top, the speed grade and, as its last step, the third base (``make
signoff-b3``). To fit the release into the session, that last step ran
beside the rest from 05:52, as ``make signoff-b3 SIGNOFF_FLAGS=--record``
in the same checkout and build, and the first call was stopped as it
reached the grade's figures, before it would have judged the third base a
second time; the grade's figures were then written by ``make
figures-g125``. The third base's layouts had been built into the same
build at 04:47 from the same commit as the run (``make b3-sources
final-engine-b3 abstract-engine-b3 final-top-b3 power-sources-b3``), and
the layouts are equal byte for byte to those of a build of the same
commit in another folder. Before the third base was built, commits
d859032 and 130b432 changed ``flow/b3.mk`` (the count and overflow targets,
and the partition's view with gate areas for the top's router, run BS2),
so the third base was built from commit 130b432. No file that the released
levels read changed, and their stage stamps hash the same inputs. The
verdict lines are in ``signoff_r14/``, with the third base's flat reports,
idle power, IR sums and figures.

The routed DEFs and GDS files of the eight released levels are equal byte
for byte to run R13's. The run added the third base's rows to
``signoff.csv`` and left the other rows as they were.

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all ten levels.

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
trg_top_g125       SIGNOFF PASS   30      29 of 30, 20 of 20 (mutant 6)
trg_engine_b3      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_b3         SIGNOFF PASS   30      28 of 30, 19 of 20 (bench
                                          alone, 93.3% and 95.0%)
=================  =============  ======  ===============================

Every own check of the third base passed: floorplan with the third base's
outline rule (die 4.999 mm2 at 1.3337, channels 39.6 um, the north and
south pins over the spine and the bank's strips, utilization 66.22%),
scan chains and shift, routed slack, the spare check at both levels, the
four-state reset check with the flags watched, SRAM read-data loads, idle
power, flat timing on both extractions, IR at every position, and the bar
of +0.45 ns on every path class at placement. ``make signoff-b3`` ended
with exit 0 in 47 min 36 s. The first call passed every own check of the eight released levels
through the grade's IR sums and was stopped at 06:48, after 213 min, as it
began ``make figures-g125``; that target, run again by hand, wrote the
grade's figures equal to run R13's.

3 Third base
============

The third base's figures beside the ECO 2 top are listed below. The table
is written by ``make figures-b3`` (``scripts/eco1_figures.py``, generated
output, ``signoff_r14/figures_b3.rst``). Flat figures are on the router's
extraction, then on the sign-off command's.

======================================  ===============================  ===============================
Figure                                  release 1.3                      third base
======================================  ===============================  ===============================
sign-off command                        PASS, 32 passed                  PASS, 30 passed
setup WNS at ss, sign-off (ns)          +0.463                           +0.563
hold WNS at ff, sign-off (ns)           +0.118                           +0.102
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.257 / +0.467
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.106 / +0.102
flat clock insertion, ss (ns)           4.357 / 4.491                    5.356 / 5.578
flat clock skew, ss (ns)                0.490 / 0.561                    0.422 / 0.473
flat clock-pin slew, tt (ps)            124.0 / 129.1                    115.0 / 110.5
top clk register sinks                  3081                             3081
worst top side, func ss (ns)            4.191 / 4.141                    4.571 / 4.556
trigger group, late ss / early ff (ns)  4.191 / 0.416 (4.141 / 0.414)    4.209 / 0.351 (4.063 / 0.336)
trigger to STATUS[11:8], late ss (ns)   3.983 / 3.923                    3.750 / 3.703
idle power ratio                        7.71%                            7.65%
IR VPWR top + engine (%)                0.2136 + 0.0041 = 0.2177         0.1922 + 0.0037 = 0.1959
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2051         0.1900 + 0.0028 = 0.1928
scan chains, own flops 0 to 7           398 398 397 397 397 397 397 397  398 398 397 397 397 397 397 397
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off command's (after the
slash, or in parentheses).

The partition signed off at +0.468 ns setup and +0.099 ns hold, and the
top at +0.563 ns and +0.102 ns. The worst late delay of the top's side is
4.571 ns of 5.5 ns, on the reset at ``u_engine0``, and the trigger reaches
``STATUS[11:8]`` in 3.750 ns. The sign-off command's die goal read
4,998,752 um2 against its 5,000,000. At the top, the released bench alone
caught 28 of 30 mutants and 19 of 20 in control logic (the whole run,
with the clock-gate bench, caught every one). The release runs are in
``release_1_5.rst``.
