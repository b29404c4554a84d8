.. ============================================================================
.. signoff_r5.rst: sign-off with the input bounds and moved engine pins
.. ============================================================================

==================================================
Run R5: sign-off with bounded inputs, not kept
==================================================

1 Run
=====

Commit 5c779e5, from an empty build folder with 4 threads: both levels to
GDS, the own checks, then ``signoff run --record`` at both levels. The
commit carries the layout of run B3c: bounds on every engine input path in
``constraints/trg_top_budgets.sdc`` and the engine's read-data and arm
pins on its west edge. CI passed on the same commit (9 min). The verdict
lines are in ``signoff_r5/``.

2 Results
=========

The results are listed below, against run R4.

=============================  ===============  ===============
Figure                         R4 (afe76f5)     R5 (5c779e5)
=============================  ===============  ===============
trg_engine verdict             PASS             PASS
trg_top verdict                PASS             FAIL (clocks)
top setup / hold slack (ns)    +0.195 / +0.125  +0.683 / +0.113
top clock-pin slew, tt (ps)    145.3            181.1, 27 pins
                                                over 150
engine setup slack (ns)        +0.429           +0.329
flat worst input (ns)          5.998            within 5.5
flat worst output (ns)         5.770            5.602
idle power ratio               7.06%            7.40%
=============================  ===============  ===============

3 Diagnosis and decision
========================

The bounds did what they were for: every input budget was met flat, and
only two trigger outputs stayed over, by up to 0.10 ns. The re-placed top,
however, left the read-data registers of macro 6 on leaves of 0.30 ns at
ss and 181 ps at tt, the same failure as run R3. A hard limit of 0.24 ns on the
register pins' slew in the tree builder (run B4, the same layout with the
limit added) left the worst pin at 0.301 ns at ss and was not kept either. The tree's
slew at these strips follows the placement of the strip rows, and the
flow has no margin on it.

The flow therefore returns to that of run R4 (commit eb4009a), which the
sign-off command passes at both levels, and the budgets stay open. The next
attempt keeps the input bounds and the moved pins and first gives the
read-data strips a clock-pin slew check with margin at tt in the flow
itself.
