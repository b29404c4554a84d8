.. ============================================================================
.. place_p1.rst: both levels placed with scan at 10 pairs
.. ============================================================================

=====================================
Run P1: placement of both levels
=====================================

1 Run
=====

Commit df6f62f, ``make place-engine abstract-engine place-top sram-nets-top
picture-top check-floorplan check-scan check-slack`` from an empty build
folder, 4 threads, 37 s in all. Both levels are at full size with scan
flip-flops swapped in after the floorplan and the chains stitched after the
first global placement. Clocks are ideal, so the slack below leaves out the
clock tree, and figures on SRAM paths rest on the macro's typical-only view
with a 10% derate, which makes them estimates.

2 Results
=========

The main figures are listed below.

=============================  ==============  ===============
Figure                         trg_engine      trg_top
=============================  ==============  ===============
placed cells (taps aside)      19,567          15,158
setup WNS at ss (ns)           +0.741          +1.484
setup TNS at ss (ns)           0.000           0.000
hold WNS at ff (ns)            +0.040          +0.116
scan chains                    2 x 1,561       8 x 1,956 or 1,957
=============================  ==============  ===============

The worst setup endpoints of the engine are the flag registers of the
counter-timer pairs (``timer_run`` through the timer's next value into
``flag_below``, 29 cells, and ``counter`` into ``flag_reached``) and the
counters behind the condition select (``cond_source`` into ``counter``).
These are the level-update loop and the flag precompute of the plan, and
they hold 0.74 ns of margin before the clock tree.

The worst at the top are the register read-back mux (``u_regs.address``
into ``u_regs.response_data``, +1.48 ns) and the range compares
(``u_range.recognizer[4].group`` into ``hit``, +1.49 ns).

3 Read-data nets (DR1)
======================

All 512 SRAM read-data nets drive one register each, placed in the strip
beside the macro's pins. The extremes are listed below.

=====================================  =========
Figure                                 Value
=====================================  =========
longest net (um, half perimeter)       28.0
largest load (fF)                      6.60
load limit of the pin (fF)             27.56
least margin (fF)                      20.96
nets over the limit                    0
worst E2 to E3 slack at ss (ns)        +2.973
=====================================  =========

These are placement estimates. The routed figures will replace them.

4 Utilization (DR9)
===================

By the plan's measure, the top's cells (215,958 um2 with taps) plus four
times the engine's cells (190,785 um2 with taps) plus the eight macros
(2,276,308 um2) fill 55.09% of the 5,909,353 um2 core. The die is
2817.0 x 2116.2 um, 5.96 mm2, with the cells of both levels at 0.979 mm2.

5 Not checked
=============

Clock trees, routing, extraction and sign-off were not run. The placement
excerpts are in ``place_p1_excerpts.txt``.
