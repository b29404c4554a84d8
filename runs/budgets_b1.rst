.. ============================================================================
.. budgets_b1.rst: port budgets held by layout-only bounds and pin sides
.. ============================================================================

==================================================
Runs B1 to B3: bounds on the engine pins
==================================================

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

4 Run B3
========

Run B3 kept the input bound alone, in three steps on the working tree
after commit 4b9896f, judged the same way. The results are listed below.

=====  ===================================================  ===========  ============  ==========
Step   Change                                               Worst in     Worst out     Flat WNS
=====  ===================================================  ===========  ============  ==========
B3a    input bound 7.0 ns, no output bound                  5.765 (e3)   within 5.5    +0.283
B3b    input bound 6.7 ns                                   5.676 (e3)   5.794 (e3)    +0.283
B3c    6.7 ns, ``rst_n`` bounded too, engine pins moved     within 5.5   5.602 (e1)    +0.160
=====  ===================================================  ===========  ============  ==========

In B3a and B3b the worst input was the engine's reset, which the bound
had left out. The outputs varied from run to run around the budget, and in
B3b the worst was ``eng_arm_out`` of the northern engine into the arm
matrix: the engine brought its arm outputs and read data out on its east
edge, while the arm matrix and the register port sit in the spine to its
west, so those wires ran around the partition. B3c bounds the reset as
well and moves the read-data and arm-output pins to the west edge, leaving
only ``eng_trigger`` on the east edge for the report unit. Every input
budget is then met, and two trigger outputs remain over, 5.602 ns at
``u_engine1`` and 5.572 ns at ``u_engine2``. The engine's own worst path
is now its read-back mux into the west-side read-data registers (+0.160
ns flat).

5 Decision
==========

B3c was committed (5c779e5) and taken to a whole sign-off in run R5, where
the top failed the clock-pin slew limit at tt. The flow was returned to
that of run R4 (commit eb4009a), and the budgets stay open in
signoff/pending. The next attempt keeps B3c's input bounds and moved pins
with a clock-pin slew check of its own, and adds an output bound
calibrated on a measured path of the view.
