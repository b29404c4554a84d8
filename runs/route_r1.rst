.. ============================================================================
.. route_r1.rst: both levels from placement to GDS
.. ============================================================================

================================
Run R1: clock trees and routing
================================

1 Run
=====

Commit 40bf094, ``make final-engine abstract-engine final-top
final-sram-nets-top`` from an empty build folder, 4 threads, 1 min 52 s in
all. Slack is from the flow's own extraction (max RC at ss, min RC at ff)
with 5% OCV and 0.3 ns and 0.05 ns of uncertainty.

2 Partition
===========

The engine's tree is built with a skew bound of 0.15 ns. A first tree of
``clkbuf_16`` only reached 2.085 ns at global route, over the partition's
2.0 ns budget, and the cts stage now fails on that budget; with the tree
builder's own choice of buffers and inverters it is 1.61 ns. The stages are
listed below.

==========  ==============  ==============  ============================
Stage       Setup WNS ss    Hold WNS ff     Clock at ss, no OCV (ns)
==========  ==============  ==============  ============================
cts         +0.660          +0.100          1.493 to 1.502
groute      +0.396          +0.100          1.576 to 1.633, 0 overflow
route       +0.284          +0.084          1.553 to 1.607, 0 violations
final       +0.283          +0.084          1.554 to 1.607
==========  ==============  ==============  ============================

An earlier full sign-off of this partition failed DRC rule npc.2 twice,
where ``and2_0`` abutted ``o21ai_0`` and ``a32oi_1``. The stages from the
clock tree on now keep one free site on each side of ``conb_1`` and
``and2_0``, and DRC passes.

3 Top
=====

The tree drives each engine's clock pin early by the insertion delay that
the engine's routed timing view states, and an ``axi_clk`` buffer chain
matches its latency to ``clk``. The tree builder's own skew estimate
(0.19 ns) was far from the timer's (0.58 ns at cts), so the route stage
evens the tree out again on the extracted routes. Soft blockages over the
five bank strips keep logic out of them; without them global routing left
about 15,000 tracks of overflow. The stages are listed below.

==========  ==============  ==============  ============================
Stage       Setup WNS ss    Hold WNS ff     Insertion / skew at ss (ns)
==========  ==============  ==============  ============================
cts         +1.034          +0.100          4.282 / 0.567
groute      +0.520          +0.101          4.465 / 0.675, 0 overflow
route       +0.343          +0.124          4.332 / 0.375, 0 violations
final       +0.327          +0.124          4.336 / 0.363
==========  ==============  ==============  ============================

The routed read-data nets (DR1) are listed below, from the extracted
design.

=====================================  =========
Figure                                 Value
=====================================  =========
longest net (um)                       121.8
largest load (fF)                      21.3
load limit of the pin (fF)             27.56
least margin (fF)                      6.25
nets over the limit                    0
worst E2 to E3 slack at ss (ns)        +1.884
=====================================  =========

4 Not checked
=============

Metal density fill was not added (filler cells only). The top's figures
count the engines by their timing view; the flat figures are in
``flat_ft1.rst``.
