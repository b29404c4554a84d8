.. ============================================================================
.. clock_tree_c1.rst: clock-pin slew at tt by the shape of the tree
.. ============================================================================

==================================================
Runs C1 to C3: the top's clock tree at the strips
==================================================

1 Question
==========

Sign-off allows 150 ps of clock-pin slew at tt. Run R4 passed with
145.3 ps, and every re-placed top (runs R3, R5, B4) put the read-data
registers of the SRAM rows at 181 to 186 ps. The design aims at 135 ps at
every clock pin, registers, clock gates, SRAMs and engines included.

2 Diagnosis
===========

The leaf and trunk nets of R4 were read on the routed layout with the
nominal extraction at tt. The worst register pins sat on the gated tree of
the recognizers, whose gate stands in the spine and whose registers fill
every bank strip. Its path to ``u_word.macro[4].read_b[26]`` is shown
below (tt, rising edge).

.. code-block:: text

    Fanout   Cap     Slew    Cell
         2  0.1880  0.3240  clkbuf_0__00673_         (clkbuf_8, 1316 um of wire)
         4  0.2983  0.3076  clkbuf_4_2_0__00673_     (clkbuf_16, 1849 um)
         4  0.1220  0.1378  clkbuf_5_5__f__00673_    (clkbuf_16)
        13  0.0817  0.1479  clkbuf_leaf_15__00673_   (clkbuf_8, 193 um span, 381 um)

Two causes add up. The trunk nets of the gated trees run 1.1 to 1.8 mm
on one buffer, and clkbuf_4 cells drive 0.5 to 0.7 mm, so the leaf buffers
see 0.14 to 0.33 ns at their inputs. In the strips, 60 um high with 64
registers over 683 um, a leaf cluster bounded only by its count of 64 was up
to 350 um long (780 um of wire in run R5). The builder's own estimate at ss
(196.8 ps) was about 0.75 times what the routed leaves reached at ss.

3 Runs
======

Each run re-built the tree of R4's placement (commit 4dff8dd with the
change) and routed it. Slew is the largest at tt over the register clock
pins, read on the routed layout with the nominal extraction.

=====  ==============================================  ==========  =======  =========  =========  =========
Run    Tree                                            Worst reg   Over     Insertion  Skew ss    Setup ss
                                                       pin (ps)    135 ps   ss (ns)    (ns)       (ns)
=====  ==============================================  ==========  =======  =========  =========  =========
R4     clkbuf_4/8/16, aim 0.20 ns, leaves of up to 64  148.7       74       4.336      0.363      +0.327
C1     R4 plus leaves within 100 um and 16 sinks,       194.1       10       9.581      1.566      +0.076
       250 um between tree cells
C2     clkbuf_8/16, aim 0.16 ns, leaves 100 um, 16      111.7       0        6.102      0.603      +0.043
C3     clkbuf_8/16, aim 0.17 ns, leaves 100 um, 16      113.0       0        4.048      0.368      +0.630
=====  ==============================================  ==========  =======  =========  =========  =========

C1 bounded the wire between tree cells. The builder met it with 395 clkbuf_4
cells and a tree twice as deep (latency 6.5 to 8.0 ns in its own
estimate), and clkbuf_4 cells still drove 0.7 mm nets at 0.34 ns. It was
not kept. C2 dropped clkbuf_4 and aimed at 0.16 ns, from the measured
ratio. Every register pin came under 135 ps, but the tree took 1.8 ns
more insertion. C3 aims at 0.17 ns, for about 125 ps at tt by the same
ratio. It kept R4's insertion and skew, and its worst register pin is
113 ps.

4 Left over
===========

In C3 the clock gates' own clock pins were still over the aim, up to
156 ps at ``u_gate_global``, and the engines' clock gates had been resized
down by the builder. Both were taken up in runs B6 and B7
(``budgets_b5.rst``), which keep C3's tree.
