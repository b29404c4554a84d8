.. ============================================================================
.. signoff_r10.rst: sign-off of release 1.2 at all five levels
.. ============================================================================

=====================================================
Run R10: sign-off of release 1.2
=====================================================

1 Run
=====

Commit 04b03b3, in the project folder so that the lock is compared, from an
empty build folder with 4 threads: ``make signoff SIGNOFF_FLAGS=--record``
(82 min 28 s). The run builds and judges the 1.0 levels, the ECO 1 top and
the second base (``trg_engine_b2``, ``trg_top_b2``) in that order. The
verdict lines are in ``signoff_r10/``, the ECO 1 spare map in
``signoff_r10/eco1_spare_map.txt``, and the recorded figures of the new
levels in ``signoff.csv`` (commit 2519182). The rows of the three older
levels came out unchanged.

The routed DEFs and GDS files of ``trg_engine`` and ``trg_top`` are equal
byte for byte to run R9's, so the changes to ``flow/load.tcl`` and
``flow/scan/stitch.tcl`` that the second base needs leave release 1.0 as
it was, and the ECO 1 top's DEF is equal to run R9's too. The second
base's routed DEFs equal those of run SB2 (``b2_sb1.rst``).

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all five levels.

==============  =============  ======  ===============================
Level           Verdict        Checks  Mutants, all and control
==============  =============  ======  ===============================
trg_engine      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top         SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_eco1    SIGNOFF PASS   31      30 of 30, 20 of 20
trg_engine_b2   SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_b2      SIGNOFF PASS   30      30 of 30, 20 of 20
==============  =============  ======  ===============================

The second base needed no ``[[allow]]`` entry for its spares. Their outputs
are on no net, so the structure check finds no constant output, and the
equivalence and RTL checks pass with the spares in the final netlists::

    PASS  equiv        6 of 6 items passed, 47 s
    PASS  structure    7 of 7 items passed, 12 s
    SIGNOFF PASS trg_top_b2: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's survivor is the one of every run since R5,
``!disarm_request`` stuck at 0 in ``rtl/trg_engine_seq.v``, which the top
cannot reach. It survives at ``trg_engine_b2`` too, whose RTL is the same.

Every own check passed at every level: floorplan, scan chains, routed
slack, scan shift through every chain, the four-state reset check with its
register reads and the flags watched, flat timing on both extractions,
idle power, the IR sums, and on the second base the spare check, its
damaged copies (in CI) and the ECO 1 map.

3 Second base beside release 1.1
================================

Both tops of this run are listed below. The table is written by
``make figures-b2`` (``scripts/eco1_figures.py``, generated output).

======================================  ===============================  ===============================
Figure                                  release 1.1                      second base
======================================  ===============================  ===============================
sign-off command                        PASS, 31 passed                  PASS, 30 passed
setup WNS at ss, sign-off (ns)          +0.724                           +0.787
hold WNS at ff, sign-off (ns)           +0.111                           +0.118
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.160 / +0.327                  +0.220 / +0.401
flat hold WNS, worst (ns)               +0.111 / +0.110                  +0.122 / +0.117
flat clock insertion, ss (ns)           4.033 / 4.000                    4.357 / 4.489
flat clock skew, ss (ns)                0.472 / 0.367                    0.495 / 0.561
flat clock-pin slew, tt (ps)            114.4 / 108.6                    111.9 / 112.6
top clk register sinks                  3072                             3073
worst top side, func ss (ns)            4.219 / 4.145                    4.220 / 4.171
trigger group, late ss / early ff (ns)  4.050 / 0.418 (4.040 / 0.441)    4.220 / 0.427 (4.171 / 0.425)
trigger to STATUS[11:8], late ss (ns)   3.605 / 3.549                    3.688 / 3.656
idle power ratio                        7.56%                            7.64%
IR VPWR top + engine (%)                0.2067 + 0.0029 = 0.2097         0.2129 + 0.0041 = 0.2171
IR VGND top + engine (%)                0.2060 + 0.0015 = 0.2075         0.2032 + 0.0017 = 0.2049
scan chains, own flops 0 to 7           396 396 396 397 397 396 396 396  397 397 396 396 396 396 396 396
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off
command's (after the slash, or in parentheses). The partition of the
second base gives +0.402 ns of setup and +0.089 ns of hold at sign-off
(+0.329 and +0.087 in release 1.0), 1.374 ns of mean insertion at ss
against its 2.0 ns budget, and 0.0041% of VPWR drop at its worst position
(``u_engine1``). The flat session counted 612 spare clock pins, none with a
clock, in every mode and corner. The second base's clock insertion and
skew are larger than release 1.1's and well inside 6.8 and 0.8 ns. The
top's chains hold 397 flops in chains 0 and 1 and 396 in the others.

4 Spares
========

The spare figures of this run are listed below, from the spare check
(``make check-spares-b2``) and the floorplan check.

==============================  ==================  ==================
Figure                          trg_engine_b2       trg_top_b2
==============================  ==================  ==================
groups, spare cells             20, 500             73, 1,825
spare area                      5,205 um2           18,998 um2
placed cells, sign-off count    20,001              19,172
placed cells without spares     19,501              17,347
logic cells judged for          19,499, none left   16,805, 320 left
coverage                        out                 out (halos and
                                                    channels)
worst cell from a complete      131.5 um            184.0 um
group (limit 200 um)
complete groups within 200 um   n/a                 6 (nearest 82 um)
of the register file
==============================  ==================  ==================

Both levels together hold 19,172 + 4 x 20,001 = 99,176 placed cells, and
95,351 without the 3,825 spares (95,735 in release 1.0). The starting
utilization by the plan's measure is 55.75% with the spares and 55.07%
without them (55.12% in release 1.0).

5 ECO 1 in spares
=================

``make eco1-spare-map`` maps every cell that ECO 1 added to the 1.0 top
onto unused spares of the second base's top. It is a count over positions,
not a routed change. The join point of a cell is the centroid of the other
cells on its nets in the routed ECO 1 top, which shares the outline and
macros::

    spares used            30 for 27 of 27 cells
    by kind                a21o 4, and2b 4, and3 1, and4 1, buf 2, inv 3, nor2 3, nor4 3, or2 5, sdfrtp 4
    worst distance         196.8 um (eco1_triggered_status_0)
    mean distance          108.3 um over the spares used
    beyond 200 um          0 spares
    from several spares    3

Every function has a spare of its own kind within 200 um but three of the
eight OR2, which a NOR2 and an inverter build. The four flags take the two
clear flops of groups 31 and 40. One of the composed OR2 takes its NOR2
and its inverter from two groups (30 and 40), and the wire between them is
not counted. Join points are pulled towards large nets, such as the reset
and scan-enable loads of a flop, so some lie up to 170 um from where ECO 1
placed its cell.

6 Not run
=========

The port budget tables by position are in the flat reports of the build
(``build/flat_b2_signoff/budgets.rst``) and were not copied here; the flat
check that judges them passed. No routed ECO was made on the second base.
