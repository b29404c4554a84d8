.. ============================================================================
.. signoff_r3.rst: sign-off on the outline sized from the measured area
.. ============================================================================

============================================
Run R3: sign-off on a re-sized top outline
============================================

1 Run
=====

Commit a6ff48e, from an empty build folder: both levels to GDS, the own
checks, then ``signoff run --record`` on the partition and on the top. The
top's core was sized from the cell area measured after scan and placement
(979,100 um2, run P1) in place of the 0.97 mm2 estimate, which made the
core 0.26% larger. The verdict lines are in ``signoff_r3/``.

2 Results
=========

The partition gave SIGNOFF PASS with 26 checks passed, and its figures
were recorded in ``runs/signoff.csv``. The top's run was stopped during
DRC and LVS, after two failures had shown, listed below.

==========  ===============================================================
Check       Failure
==========  ===============================================================
clocks      clock-pin slew at tt 185.69 ps against 150 ps at
            ``u_word.macro[7].read_b[6]``, 14 of 3,167 pins over, in both
            modes
antenna     net into ``u_engine2/reg_wdata[23]`` on met3, ratio 963
            against 400
==========  ===============================================================

Run R2 had neither on the smaller core: clock-pin slew 145.3 ps and no
antenna violation. The top's mutants passed here for the first time (28 of
30 and 20 of 20), and structure passed with its listed exceptions. The own
checks gave an idle power ratio of 7.28% and the same flat budget misses as
run FT1, up to 6.082 ns.

3 Diagnosis and decision
========================

Both failures follow from a slightly different core rather than from the
RTL. The top's tree is built with a slew bound of 0.20 ns, above the 150 ps
that sign-off allows at tt, so whether every clock pin stays under 150 ps
is left to the layout; here one leaf net into the read-data strip of macro
7 reached 186 ps. The flow's own antenna check passed the routed top, while
the sign-off command's found one long met3 wire into an engine pin. The outline therefore
stays sized from the estimate (run R4), on which the measured cells fill
55.2%, and the two weaknesses are listed as open work: a clock-pin slew
bound with margin at tt, and an antenna check of the routed top that fails
the flow when a net into an abstract's pin breaks the rule.
