.. ============================================================================
.. b3_trial.rst: third base trial at 5.00 mm2, run B3T
.. ============================================================================

==================================================
Run B3T: trial of the third base at 2582 x 1936 um
==================================================

1 Setting
=========

Run B3T is the trial of specification.rst section 16.6 at the first
outline, 2582.00 x 1936.00 um (4.999 mm2), with scan flops, spares, clock
gates, OCV and uncertainty in. Each step below is a layout of the top from
its floorplan to global routing, about 90 s on four threads, judged by the
router's overflow over the released reserves (met1 0.15, met2 0.10, met3
0.05, met4 0.05) by region (``scripts/congestion_regions.py``). The
partition was laid out first at 704 x 450 um (64.2% of its core) and
routed with +0.284 ns at ss.

2 Count before placement
========================

The table of nets against tracks (``scripts/track_table.py`` on the first
floorplan, unpatched, strips 41 to 60 um) put the middle strip at 130% and
the edge strips at 107 to 131% of their tracks. With the strip words of
``base/b3/rtl.patch`` the inner strips' read-out fell from 132 to 36 nets
(strips 1 and 3) and from 137 to 81 (strip 2), but only once the strip
words carried ``keep``: without it synthesis rebuilt each match bit as one
16-input AND grouped by port, and only 64 of the 160 strip match bits
existed as nets (``make strip-groups-b3``). The table at the fixed floorplan
is below.

===========  =======  ========  ======  =======  ======================================
Region       Size um  Nets      Tracks  Use      Detail
===========  =======  ========  ======  =======  ======================================
strip 0      34.2     143       132     108%     crossing 31, read-out 70, to pins 42
strip 1      38.9     68        151     45%      crossing 29, read-out 36, to pins 3
strip 2      114.8    211       446     47%      crossing 83, read-out 81, to pins 47
strip 3      38.9     67        151     44%      crossing 27, read-out 40
strip 4      30.2     150       117     129%     crossing 38, read-out 71, to pins 41
spine cuts   295.3    206-423   852     24-50%   worst at 1234.6 um
channel 1-2  39.6     85        154     55%      the other two 21% and 27%
===========  =======  ========  ======  =======  ======================================

The routes disagreed with the count at the edge strips, which the router
carried with almost no overflow, and agreed on the middle strip, which the
recognizers' wires to the west strip load beyond the count. The heights
were therefore set from the routes.

3 Steps
=======

Overflow in tracks over the reserves, from the router's congestion report.

====  ==============================================================================  =======  =======  ========  =====
No.   Change                                                                          Strips   Spine    Total     Kept
====  ==============================================================================  =======  =======  ========  =====
1     unpatched, strips 41/60/53/60/44, spine 222                                     6,970    4,504    14,949    no
2     patched with keep, strip words held, strips 55/39/73/39/51                      12,558   2,808    21,158    no
3     recognizer registers fenced in the west strip                                   15,967   64,005   355,322   no
4     patched, strips 41/60/53/60/44                                                  9,028    2,651    13,942    yes
5     west and east strips 70 and 60 um, spine 312                                    3,628    101      3,786     yes
6     strips 34/53/87/53/30                                                           2,104    56       2,354     yes
7     strip blockages lifted after global placement                                   908      206      983       yes
8     strips 34/46/101/46/30                                                          318      19       354       yes
9     west and east strips 95 um (spares), spine 252                                  443      421      868       yes
10    with the planned spares                                                         612      604      1,221     yes
11    engine 670 x 450 um, spine 285, strips 34/39/108/46/30, spares planned again    10       31       43        yes
====  ==============================================================================  =======  =======  ========  =====

Step 3 tore the recognizers' logic apart, since only their registers could
be fenced, and was dropped. Step 7 found the main cause in the strips: the
strips' soft blockages kept global placement out, but the buffers that
repair put on the strip words' nets and the read-data registers' nets were
legalized out of the strips with them, up to the west strip 700 um away
(``rebuffer1876`` at 63 um for an AND gate at 718 um). The blockages are
lifted after global placement, so that repair and legalization use the
strips. Step 9 widened the west and east strips again, because at 70 and
60 um no spare group fits beside the die-edge keep-out and logic there lay
over 200 um from any group. Step 11 took the engine to 67.2% of its core
to give the spine the width that its vertical routes need.

Two larger dies were laid out to bracket the die. At 2700 x 2025 um
(5.47 mm2, step 4's settings) the overflow was 871 tracks, and at
2608 x 1956 um (5.10 mm2, step 8's settings) 261 tracks, so the overflow
follows the floorplan's balance more than the die.

Step 12 took the engine to 660 um (68.3% of its core, routed at +0.257 ns
on the router's extraction against +0.286 ns at 670 um; at 650 um it left
one track of its own overflow) and moved 7 um from strip 3 to strip 2. The
tracks in the table are counts over the whole strip. Over the column gap
and near the macro edges the router has fewer, which is why the count and
the routes part at the edge strips. The table at the fixed floorplan
(``make track-table-b3``) is in section 2.

4 Exit
======

At step 12 (commit d62191b) the global route ends with no overflow over the
reserves in any region: the router's final congestion report reads

.. code-block:: text

   Total          1368018        349925           25.58%             0 /  0 /  0

The repair after it reroutes its changes incrementally, and that leaves 4
gcell edges one track over the reserves, each with free tracks ("4 gcell
edges exceed the adjusted capacity by 4 tracks; all have free tracks"),
all 4 in strip 3 (``make overflow-b3``). Release 1.3's
second-base top ended its groute stage with 60 such edges and the grade
top with 54.

Placed setup slack at ss by class at step 12 (``make classes-b3``), endpoints below
+0.45 ns. The partition:

================  ========  =====
Class             WNS ns    Below
================  ========  =====
level_loop        +1.037    0
flag_precompute   +0.853    0
read_back         +0.979    0
register_bus      +2.171    0
inputs            +2.360    0
outputs           +1.191    0
================  ========  =====

The top:

================  ========  =====
Class             WNS ns    Below
================  ========  =====
read_back         +1.185    0
range_compares    +1.090    0
seen_decode       +1.954    0
table_access      +1.750    0
sram_read         +2.931    0
event_hub         +1.448    0
event_crossing    +3.735    0
register_bus      +1.321    0
trigger_report    +1.069    0
arming            +1.146    0
ports_in          +2.234    0
ports_out         +2.267    0
clock_gates       +5.024    0
resets            +7.773    0
================  ========  =====

Every class clears +0.45 ns at both levels. At step 11 the place stage's
own summary showed +0.264 ns on ``rst_n`` to ``u_engine0/rst_n`` through
the test-mode reset bypass, a path that function mode's case analysis
disables and that scan mode times at 50 ns.

Utilization by the measure of section 7.1 is 66.22% at step 12 (the
floorplan check's figure; section 16.3 of the specification derives it).
By region, cells (taps and spares in) over the region's area: west strip
7.9%, spine 26.0%, east strip 10.6%, strips 0 to 4 12.1, 12.1, 8.2, 12.5
and 13.6%, engine core 68.25%.

5 Route and die
===============

The trial went on through the tree, detailed routing, the repair stage and
the final views, first at step 11 and then at step 12. Both levels routed
with no router violation and no antenna violation each time. At step 12
the top's routed setup slack at ss on the router's extraction is
+0.500 ns and hold at ff +0.109 ns, and the partition's +0.257 and
+0.085 ns. The die is therefore fixed at 2582 x 1936 um, the first outline,
and not changed afterwards.

On the routes the tree needed three changes, each a stage of its own
(section 16.7 of the specification). At step 11 the tree builder drove the
table, recognizer and edge gates over up to 1 mm of wire, with 190 to
230 ps of slew at their clock pins at tt, and the routed ``axi_clk`` chain
came out 0.38 ns late and the engines' registers 0.4 ns early. Buffers
halfway to the far gates before routing, the routed tree evened by skew,
and the repair stage's ``axi_clk`` chain and engine delay buffers took the
top's clock table from a skew of 0.725 to 0.650 ns. At step 12 the engines'
own clock gates, which are dont_touch, had 216 ps at their pins, and they
get their buffers too, with the mark lifted and set again. Five gates are
buffered, the repair adds one delay buffer ahead of ``u_engine3`` and
takes nothing off the chain, and flat timing on the router's extraction
gives setup +0.257 ns, hold +0.106 ns, insertion 5.356 ns, skew 0.422 ns
and a largest clock-pin slew at tt of 115.0 ps. Flat timing and the
sign-off runs of the release build are recorded in runs/signoff_r14.rst,
and its repeat in one make call in runs/signoff_r15.rst.

6 Sign-off trial
================

Run BS1 ran the sign-off command on run B3T's layouts in the development
build, each level with its own ``--out`` and without ``--record``. Every
check of the partition passed but the record, which holds no row for the
new level until a run with ``--record``:

.. code-block:: text

   SIGNOFF FAIL trg_engine_b3 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, goals, faults

The top passed every check but the record and the two that follow from
the partition's run having failed on its record:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 443 s
           error inside/trg_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail trg_engine: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL trg_top_b3 (not signed off): 28 passed; failed: lvs, levels, record; not applicable: frozen, rebuilt, faults

Setup and hold on the command's extraction were +0.228 and +0.098 ns at the
partition and +0.618 and +0.076 ns at the top. The released bench alone
caught 93.3% of all mutants and 95.0% of the control mutants at the top.
The die goal read 4.9988e+06 um2 against its 5,000,000.

7 Antenna
=========

Run BS2 is the sign-off command's antenna check (``--only antenna``) on
the layouts of step 12 (commit d62191b). It failed at the top on four nets
that end on the partition's pins on met3:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 46 s
           fail nets: 4 nets break an antenna rule: _00693_ on met3 at u_engine0/reg_wdata[8] (ratio 1281.99, at most 400.00), net213 on met3 at u_engine2/scan_in[1] (ratio 469.45, at most 400.00), net217 on met3 at u_engine3/scan_in[1] (ratio 628.62, at most 400.00) and 1 more

The router's own check at the top had found none of them. The partition's
view gives each input pin's gate area for met4 (``ANTENNAGATEAREA 0.1965
LAYER met4``), the layer on which the pin's wire inside reaches its gate,
so the top's router counted no gate behind the met3 wires that end on the
pin. The CI lane's first run on the 704 um engine of commit 6982cae failed
in the same way on eight nets (worst 890.7 at ``u_engine1/reg_addr[4]``),
and run BS1 at 670 um passed by chance of the routes.

The top's stages now read a copy of the view in which each pin's gate area
holds for any layer (``abstract_route.lef``, commit 130b432). The router
then found 386 violations at global routing and mended them with 110
diodes, and 9 jumpers and 12 more diodes after detailed routing. The
sign-off command's antenna check passed on the result, every own check
passed again, and the routed slack was unchanged (+0.500 and +0.109 ns).
The hand-off and the sign-off command keep the partition's own view.
