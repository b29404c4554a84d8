.. ============================================================================
.. sizing.rst: choice of NUM_PAIRS from placed cell counts
.. ============================================================================

===================================
Runs S1 and S2: counter-timer pairs
===================================

1 Purpose
=========

``NUM_PAIRS`` is set so that the four engines and the top together come
nearest 95,000 placed cells. Placed cells are counted in the placed DEF of
each level, with taps, fill and macros left out, after scan insertion and
the first placement.

2 Runs
======

Each run built both levels through placement (synthesis, floorplan with scan
flip-flops, power grid, placement with the chains stitched). S1 is commit
5564f29 as committed, with 12 pairs. S2 is the same commit with
``rtl/trg_params.vh`` set to 11. The row for 10 pairs is run P1 at commit
df6f62f. The engine count is taken four times.

The counts are listed below.

===========  ============  ==========  ========  ===============  ============
NUM_PAIRS    Engine cells  Top cells   Total     Engine WNS (ns)  Top WNS (ns)
===========  ============  ==========  ========  ===============  ============
10           19,567        15,158      93,426    0.741            1.484
11 (S2)      21,193        15,154      99,926    0.820            1.236
12 (S1)      23,067        14,969      107,237   0.923            1.135
===========  ============  ==========  ========  ===============  ============

3 Decision
==========

10 pairs come to 93,426 cells, 1,574 under the plan's 95,000, and 11 pairs
to 99,926, 4,926 over, so ``NUM_PAIRS`` is 10. The standard-cell area agrees
with this choice. At 12 pairs the cells of both levels measured 1.111 mm2
after scan (run S1, 57.3% of the same core), which at 55% starting
utilization would need a die of about 6.2 mm2, over the 6 mm2 limit. At 10 pairs they measure 0.979 mm2
(run P1), and the die is 5.96 mm2.

Engine synthesis alone gave 11,246 cells at 6 pairs, 14,197 at 8, 17,424 at
10 and 20,622 at 12, about 1,600 cells a pair.
