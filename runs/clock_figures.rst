.. ============================================================================
.. clock_figures.rst: flat clock skew against the sign-off figure
.. ============================================================================

=========================================
Clock figures: flat check and sign-off
=========================================

1 The two figures
=================

Run R4 gives two clock skews at ss. The sign-off command gives 0.598 ns
for ``trg_top`` (``clock_skew_ns``), and the flat check gives 0.417 ns
across both levels (run FT2). The flat figure counts more sinks, so it
should be the larger one. It is smaller because the two are taken on
different parasitics. What each figure counts is listed below.

====================  ==============================================  =======================================
Item                  Sign-off command, ``trg_top`` (R4)              Flat check (FT2)
====================  ==============================================  =======================================
Sinks                 3166 top registers and the scan lockup          the same, the 16 SRAM clock pins and
                      latch, 3167 in all                              4 x 3122 engine registers, 15671 in all
SRAM clock pins       left out                                        counted at the rising edge
Engines               timed by their Liberty view, the clock          every register at all four positions
                      pin left out
Clock gates           left out                                        left out
Corner                ss (0.376 ns at tt, 0.238 ns at ff)             ss (0.214 ns at tt, 0.123 ns at ff)
Latency               mean of early and late arrival at the           the same
                      active edge, with the SDC's 5% derates
Parasitics            the command's own extraction of the top         the router's extraction of each level
Earliest sink (ns)    3.935, ``u_report.store[0].trigger_time[9]``    3.919, a register of ``u_engine0``
Latest sink (ns)      4.532, ``u_word.macro[2].read_a[31]``           4.336, an SRAM ``clk0`` pin
Skew (ns)             0.598                                           0.417
====================  ==============================================  =======================================

2 Cause
=======

Taken on the router's parasitics, the top's own sinks span 3.991 to
4.283 ns in the flat check (0.292 ns). Taken on the sign-off command's
parasitics of the top, the flat check gives every one of the 3166 top
flip-flops the command's arrival within 1.5 ps, the span 3.935 to
4.532 ns, and a mean of 4.163 ns against the command's 4.162 ns. The sink
sets and the latency definition therefore agree, and the gap is in the
parasitics.

The two extractions differ most on the gated branch that clocks the SRAM
read registers (``u_word.macro[*].read_a`` and ``read_b``, behind
``u_gate_table.drive4``), which arrives up to 0.270 ns later on the sign-off
command's parasitics. Its first trunk net (``clknet_0__00672_``) is
listed below in both.

===========================  ===========  ===============  ==========
Extraction                   Total (pF)   Coupling (pF)    R (ohm)
===========================  ===========  ===============  ==========
router, ``final_ss.spef``    0.197        0.072            431
sign-off command             0.227        0.095            500
===========================  ===========  ===============  ==========

The command also sets its own via resistance on every cut layer (via3
3.41 ohm and via4 0.38 ohm, against 0.377 and 0.006 ohm in the router's
database). With the top extracted by the router on those values, the flat
skew moves only from 0.417 to 0.424 ns, so most of the gap comes from the extractors
themselves on the same rule files. Note that the route stage evens the
top's tree on the router's extraction, so the spread that it removes there
shows again on the sign-off command's parasitics.

3 Flat figures on both parasitics
=================================

Run FT3 is the flat check of commit 8249c75 on the layout of run R4, with
the sign-off command's parasitics of both levels from run R4
(``build/signoff/LEVEL/parasitics/CORNER.spef``) in place of the router's.
Its figures are listed below against run FT2.

=========================  ==============  ========  ========  ========  ===============
Parasitics                 Top sinks, ss   Skew ss   Skew tt   Skew ff   Insertion ss
=========================  ==============  ========  ========  ========  ===============
router (FT2)               0.292           0.417     0.214     0.123     4.336
sign-off command (FT3)     0.598           0.667     0.379     0.238     4.560
=========================  ==============  ========  ========  ========  ===============

Every figure stays within the 0.8 ns skew and 6.8 ns insertion limits. In
FT3 the setup slack is +0.196 ns and the hold slack +0.124 ns.

4 Change to the flat check
==========================

The flat figure took the rising edge of every edge-triggered register and
both clock pins of the SRAMs at the top. It left out the top's scan lockup
latch, and it never checked the SRAM count. Commit 8249c75 takes every
register clock pin at its own active edge, so the latch counts at its
opening edge (3.991 ns at ss), and the SRAM pins count at the rising edge
on which they capture. The session now stops when a register has no
clock, when a sink falls outside the reported groups, when the engines
differ in register count, or when the SRAMs do not give exactly 8 clock
pins of each kind. The figures of FT2 are unchanged by it.

A top netlist with one SRAM instance taken out stops the session with
``flat: 7 SRAM clk0 pins, not 8``. The check before the change accepted the
same netlist and gave its figures on 14 SRAM pins.

5 Open
======

The flat check times both levels on the router's parasitics, which come
out faster than the sign-off command's on the top's long clock trunks.
Which extraction the flat check and the top's tree balancing should use is
not decided here. The SRAMs launch their read data on the falling edge,
whose latency no clock figure includes.
