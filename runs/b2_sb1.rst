.. ============================================================================
.. b2_sb1.rst: first builds of the second base, runs SB1 and SB2
.. ============================================================================

===================================
Second base, runs SB1 and SB2
===================================

1 Runs
======

Runs SB1 and SB2 built ``trg_engine_b2`` and ``trg_top_b2`` from the RTL to
GDS in a development build folder, on the 1.0 partition netlist and the
patched top netlist, with the spare stage between the power grid and
placement. Run SB1 is commit e7aa09a with the check scripts of 79226b8. Run
SB2 is commit 7ca4e04, which adds three top groups near the register file.
The partition is the same in both runs. Each level routes in under two
minutes with 4 threads.

The spare plans come from the routed 1.0 layouts of run R9
(``make spare-plan``). In the partition, 20 groups by share cover every
logic cell within 110 um of a planned centre. At the top, 34 groups by
share left the bank strips and the west and east strips uncovered, so 36
groups were added for coverage, and run SB2 adds three near the register
file.

2 Register file
===============

The spare check of run SB1 failed at the top on the register file item:

::

    FAIL  spare_regfile: 3 complete groups within 200 um of the centre of 177 u_regs.* cells
          at (1795.8, 1369.7), nearest g44 85, g45 171, g42 195, g40 211, g54 248 um

The plan had counted groups within 170 um of the register file's centre in
the 1.0 layout, (1772.0, 1314.1). The second base places the register file
about 60 um further north, and the check measures to every cell of a group,
so group 40 ended 211 um away. The plan now asks for four centres within
100 um of the 1.0 place (``--regfile-radius 100``), which added groups 43,
44 and 46. In run SB2 six complete groups lie within 200 um, the nearest at
82 um.

3 Results
=========

The figures of both runs are listed below, from the router's extraction.

============================  ==================  ==================
Figure                        SB1                 SB2
============================  ==================  ==================
top groups, spare cells       70, 1,750           73, 1,825
partition groups              20, 500             20, 500
partition setup / hold        +0.220 / +0.090 ns  same partition
top setup / hold              +0.427 / +0.111 ns  +0.735 / +0.123 ns
flat setup / hold             +0.220 / +0.110 ns  +0.220 / +0.122 ns
flat insertion / skew at ss   4.537 / 0.573 ns    4.357 / 0.495 ns
spare clock pins, flat        600, none clocked   612, none clocked
idle power ratio              not run             7.64%
spare check, partition        PASS                PASS, worst cell
                                                  131.5 um
spare check, top              FAIL (register      PASS, worst cell
                              file)               184.0 um
============================  ==================  ==================

Both runs kept every spare where it was inserted, tied and unloaded, and
off every chain (the spare check). The stitch left 80 spare flops of the
partition and 280 (run SB1) or 292 (run SB2) of the top off the chains, and
the scan check, scan shift and the four-state reset check passed on both
netlists of run SB2.

4 Sign-off trial
================

The sign-off command ran on the run SB1 build (run ST1) before
``runs/signoff.csv`` had rows for the new levels. The partition passed every check but two:
``record``, for want of a row, and ``design``, because the first
description of the partition listed the partition's RTL among the bench's
files as well, which the command read as two overrides of its parameters.
``scripts/eco_design.py`` now leaves the partition's RTL out of the bench's
files, and the design check passes. The top passed every check but
``record`` and ``levels``, the latter because the partition's trial run had
failed. No spare needed an ``[[allow]]`` entry: the structure check, the
equivalence check and the mutation check passed with the spares in place.

5 Not checked here
==================

The ECO 1 spare map and the IR drop at the four positions were not run on
these builds. Both run in ``make signoff`` (run R10).
