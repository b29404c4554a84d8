.. ============================================================================
.. top_fences.rst: fencing the recognizers into the west strip
.. ============================================================================

===============================================
Run F1: recognizers fenced into the west strip
===============================================

1 Question
==========

The plan puts the range and edge recognizers in the 120 um west strip,
beside the sample input registers. The run asked whether fences that hold
them there help or hurt the E1 to E2 paths.

2 Runs
======

The variants were placed in the working tree before commit 5564f29, at 12
pairs and without scan, with region fences made by ``odb::dbRegion_create``
around the cells of each unit, found by instance name. The scripts of the
variants were not kept. The worst setup slack at ss with ideal clocks is
listed below.

========================================================  ===============
Variant                                                   Setup WNS (ns)
========================================================  ===============
no fences                                                 +1.309
capture, range and edge fenced in the west strip          -0.47
range logic fenced in a band between bank and spine       -1.85
two other splits of the recognizers                       -2.1 and -2.76
========================================================  ===============

3 Diagnosis
===========

A 32-bit compare fenced into a strip 120 um wide is spread along its length,
so every bound register and compare cell sits far from its neighbours, and
the logic left outside the fences was buffered poorly across the fence
edges. Without fences the placer puts the recognizers in the spine, next to
the event hub, and the E1 to E2 paths cross the bank from the sample
registers in three repeaters with more than 1.3 ns to spare.

4 Decision
==========

The flow uses no fences. The west strip holds the sample input registers,
and the recognizers are placed in the spine. The outline is unchanged,
because the strip is still needed for the sample pins and registers.
