.. ============================================================================
.. budgets_b1.rst: port budgets held by layout-only bounds
.. ============================================================================

==============================================
Runs B1 and B2: bounds on the engine pins
==============================================

1 Question
==========

Seen flat, the top's side of the partition's ports takes up to 5.998 ns at
ss against the 5.5 ns budget (run R4). The top's layout times each engine
through its view, which states only the pin registers' setup and
clock-to-output, so repair never sees the budget. The runs asked whether
layout-only bounds on the engine pins, read by the top's flow after its
constraints, close the budgets without hurting the rest.

2 Runs
======

Both runs rebuilt the top from its floorplan on the working tree after
commit 0bac0bd, with the routed engine of run R4, and judged the result by
the flat timing check. The bounds were ``set_max_delay`` of 7.0 ns to every
engine input pin (5.5 ns plus about 1.5 ns from the engine's clock pin to
its registers), and for the outputs 5.3 ns, given ``-from`` the engine's
output pins in B1 and ``-through`` them in B2. The results are listed below,
against run R4 without bounds.

=====  ==========  ==============  ==============  ===========  ==========
Run    Top WNS ss  Flat WNS ss     Worst in (ns)   Worst out    Flat skew
=====  ==========  ==============  ==============  ===========  ==========
R4     +0.327      +0.283          5.998           5.770        0.417
B1     +0.546      -0.218          within 5.5      6.762        0.267
B2     -1.970      -0.605          6.956           within 5.5   0.867
=====  ==========  ==============  ==============  ===========  ==========

3 Diagnosis
===========

The input bound worked in B1: every input budget was met. The output bound
given ``-from`` a pin starts the path at that pin, so it lost the engine's
clock and the arc, and was looser than the plain setup check; the outputs
grew to 6.76 ns and one path failed flat. Given ``-through`` in B2, the
output bound applied but was far too tight for the way the timer counts it,
the top's repair could not meet it (128 ns of negative slack), and the tree
and the inputs suffered with it.

4 Decision
==========

Neither run is kept; the flow is as in run R4, and the budgets stay open in
signoff/pending. The input bound of B1 is the basis of the next attempt,
with an output bound derived from a measured path of the view rather than
from estimates.
