.. ============================================================================
.. integration.rst: notes for chip integration
.. ============================================================================

=================================
Eskolaite-TRG integration notes
=================================

1 Design
========

``trg_top`` is a hard macro on sky130 (``sky130_fd_sc_hd`` cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros) that contains four placed
copies of the hardened partition ``trg_engine``. It takes samples from the
deskew block on its west edge, sends trigger reports to the acquisition
memory controller on its east edge, and is configured over AXI4-Lite on its
north edge. Its ports and registers are specified in interface.rst, and its
floorplan, clocking and budgets in specification.rst.

2 Deliverables
==============

``make handoff`` writes the views into ``build/handoff/`` from the routed
database of the build, and checks that none is missing or empty. The README
lists each view with the target that builds it and states whether the
database is signed off. The views are listed below.

=========================  ======================================================
View                       Contents
=========================  ======================================================
GDS                        the top, with the partitions and SRAM macros merged,
                           and the partition alone
netlist                    each level's netlist after routing, with and
                           without supply pins
LEF                        each level's abstract: outline, pins and
                           obstructions, the supply straps as pins
Liberty                    each level's timing view at ss, tt and ff, each
                           written in a session of its own corner
SPEF                       each level's extracted parasitics at each corner
SDC                        each level's constraints in ``func`` and ``scan``
budgets                    the partition's port budgets, and the slow view
                           with the budgets in its arcs that the top's layout
                           reads
pin order                  the name, edge and position of every pin of both
                           levels
=========================  ======================================================

3 Pins, layers and keep-outs
============================

The pins of each interface are on one edge of the die, as listed below.

===============================================  ==========
Pins                                             Edge
===============================================  ==========
``samp_valid``, ``samp_data``                    west
``trig_strobe``, ``trig_engine``,                east
``trig_timestamp``
``s_axi_*``, ``axi_clk``, ``axi_rst_n``          north
``arm_in``, ``arm_out``, ``scan_*``,             south
``test_mode``, ``clk``, ``rst_n``
===============================================  ==========

The pins on the west and east edges are on met3, those on the north and
south edges on met2, and no pin lies within 20 um of a corner. The pin order
file and the LEF give the order and position of every pin. The subsystem
routes its signals on met1 to met4 and uses met5 for its supply straps
alone. Its LEF obstructs every layer over the outline apart from the pins
and the met5 straps, so the chip routes no signal over the subsystem. The
SRAM macros and the partitions lie inside the outline, with a 10 um
keep-out around each SRAM.

4 Clocks
========

``clk`` is the 108 MHz core clock (9.259 ns). ``axi_clk`` must be a divided
copy of ``clk`` (divide by 2) whose rising edges coincide with every second
rising edge of ``clk`` at the subsystem's pins. The subsystem times the two
clocks as one synchronous system and has no synchronizer between them. Its
own ``axi_clk`` tree is delayed to the mean latency of ``clk``, so that the
two clocks stay edge-aligned at the registers, and any skew between the two
pins at the boundary must be held by the chip's clock controller. In mode
``scan`` both pins carry the same 20 MHz shift clock with the same phase.

Every port budget counts from the mean clock arrival at the subsystem's
port registers, so the chip's clock tree must balance the subsystem's
``clk`` pin against its neighbours by that latency, not by the pin. The
figures of run R7 at ss are listed below.

=============================================  ==============  ===============
Figure                                         Value           Limit
=============================================  ==============  ===============
mean clock latency at the top's registers      3.98 ns
insertion inside each ``trg_engine``           1.42 ns
insertion to any register of either level      4.03 ns         6.8 ns
skew over every register of both levels        0.47 ns         0.8 ns
spread of the top's port registers             0.19 ns         0.5 ns
spread of the partition's port registers       0.03 ns         0.5 ns
=============================================  ==============  ===============

The insertion and skew over both levels are from the flat timing check on
the router's extraction. On the sign-off command's extraction they are
4.00 ns and 0.37 ns.

5 Resets
========

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in each clock domain that it resets. What
each one does alone, and its minimum length, are listed below.

==============  =================================================  ====================
Reset           Alone                                              Minimum length
==============  =================================================  ====================
``rst_n``       resets the whole subsystem: every register, every  16 ``clk`` cycles
                engine disarmed, no pending report, timestamp 0;   (8 ``axi_clk``
                the SRAM tables keep their contents, and an        cycles), with both
                access in progress is abandoned without a          clocks running
                response
``axi_rst_n``   resets only the AXI4-Lite slave; the               16 ``axi_clk``
                configuration, tables, engines, report unit and    cycles
                timestamp keep running and keep their values
==============  =================================================  ====================

The register port's master must be reset with ``rst_n``, or have no access
outstanding when it falls, because that access is abandoned without a
response.

Releases 1.3.1, 1.4.1 and 1.5.1 clear the table strobes on a ``clk``
edge, so a ``rst_n`` that falls during a table write leaves every other
table word unchanged; they replace releases 1.3, 1.4 and 1.5. In releases
1.0 to 1.2, which release 1.3.1 supersedes on the same die, such a reset
can write the data into another word of the same table (design review case
RP1), so software that may reset them during a table write must load the
tables again afterwards.

The release timing, the first transfer after a reset and the fate of an
access in flight are given in interface.rst sections 4.2 to 4.4. In mode
``scan``, ``test_mode`` bypasses the reset synchronizers.

6 Power
=======

6.1 Rails and straps
--------------------

The subsystem has one supply pair, for the cells and the SRAM macros. Its
pins are ``VPWR`` and ``VGND``, to which the SRAMs' ``vccd1`` and ``vssd1``
are tied inside. The top's grid is brought out on met5, which carries no
signal over the subsystem, in horizontal straps that are listed below.

=========================  ====================================================
Strap                      Value
=========================  ====================================================
width                      3.2 um
pitch                      68 um for each net, the two nets 34 um apart
first strap from south     ``VGND`` at y = 22.44 um, ``VPWR`` at y = 56.44 um
full-length straps         31 of each net, x = 5.06 um to 2811.98 um
channel straps             2 of each net, between the engines, ending 41 um
                           to 71 um short of the east edge
=========================  ====================================================

The chip's grid must connect to both ends of every full-length strap, at
the west and east edges. The strap ends lie 5.06 um inside the die edge, so
the chip's met5 must reach that far into the outline. The channel straps are
joined to the grid through met4 inside the subsystem and need no connection
from outside.

Inside the subsystem the met5 straps are joined by vias to the met4 straps
of the top's core, to the rings of the SRAM macros and to the met4 straps of
each ``trg_engine``. The partition has six met4 straps of each net, 1.6 um
wide at a pitch of 120 um (``VGND`` from x = 65.52 um, ``VPWR`` from
x = 125.52 um, in the partition's coordinates), and no met5 of its own.

6.2 Feed points of the IR-drop figures
--------------------------------------

The static IR-drop limit of 3% per rail is shared as 2% at the top and 1%
inside the partition (specification.rst section 8.3). Each level is judged
with ideal supplies at the feed points below, so the drop in the chip's grid
up to the strap ends is not included.

==============  ============================================  ==============
Level           Feed points                                   Points per net
==============  ============================================  ==============
``trg_top``     both ends of each full-length met5 strap,     62
                1.6 um inside the end (x = 6.66 um and
                x = 2810.38 um)
``trg_engine``  each crossing of a top met5 strap with a      42
                partition met4 strap of the same net, where
                the top places a via
==============  ============================================  ==============

Seven met5 straps of each net cross every engine. The engines are placed
527.68 um apart, which is not a multiple of the 68 um strap pitch, so each
engine is crossed at other heights in its own coordinates and no crossing
is shared by all four positions. The partition is therefore judged at each
position with that position's own crossings, and its figure is the worst of
the four. The sign-off configuration of the partition takes the position
whose met4 straps run farthest from a feed point (``u_engine0``, 66.2 um at
the south end of the ``VGND`` straps). The figures of each position are
recorded in runs/ir_drop_ir1.rst.

The points are written from the routed layout by ``make power-sources``
(scripts/power_sources.py), which both sign-off configurations include.

6.3 Power taken for the IR drop
-------------------------------

The IR check runs at the power of the sign-off command's workload run,
averaged over the whole run and not over its full-load part, and
runs/ir_drop_ir1.rst gives the drop at both. Each SRAM macro is added at 5 mW (``[power]`` of signoff/trg_top.toml), and each
engine is taken at the power of the partition's own run. The SRAM figure is
an estimate (section 10).

7 Port budgets
==============

7.1 Top-level ports
-------------------

The external delays that the subsystem assumes at its pins are given in
specification.rst section 9.2. They count from the mean clock arrival at the
subsystem's port registers, not from the ``clk`` pin, so the insertion delay
of the subsystem's clock tree is not part of them. Chip integration must
time the neighbours against the same reference.

* The deskew block's launch registers for ``samp_*`` and the memory
  controller's capture registers for ``trig_*`` must be clocked at the mean
  arrival of the subsystem's port registers, within the neighbours' own
  budgets.
* The AXI4-Lite master is timed on ``axi_clk`` with the same reference.
* The minimum delay is 0 ns on every port. A neighbour that launches
  earlier than that mean must have a clock-to-output and wire delay longer
  than the difference, or the subsystem's input registers lose hold.

7.2 Partition budgets at the four positions
-------------------------------------------

Each ``trg_engine`` gives the top 5.5 ns of the period on every port in
mode ``func`` and 30 ns in mode ``scan``, counted from the mean clock
arrival at the engine's registers (specification.rst section 9.1). The
worst late delay on the top's side at ss, measured flat on the sign-off
command's extraction in run R7, is listed below by interface group and
position. Every early delay at ff is at least 0.16 ns.

============  ==========  ==========  ==========  ==========
Group (ns)    u_engine0   u_engine1   u_engine2   u_engine3
============  ==========  ==========  ==========  ==========
events        2.949       2.142       1.209       1.892
register bus  4.026       4.140       3.922       3.110
reset         4.102       3.520       3.834       4.096
arm in        2.324       1.915       1.495       2.237
read data     3.731       3.766       3.741       3.744
arm out       3.784       3.669       3.522       3.719
trigger       3.931       3.976       4.030       4.048
test          3.032       3.080       4.013       3.469
============  ==========  ==========  ==========  ==========

The engines are placed in orientation R0 in one column, from
``u_engine0`` at the south to ``u_engine3`` at the north.

8 Cascading
===========

Up to four chips cascade through ``arm_in[3:0]`` and ``arm_out[3:0]``.
``arm_out[k]`` is a one-cycle pulse, and ``arm_in`` is registered at the
boundary. Which pin arms which engine, and the latency in cycles, are given
in interface.rst section 7.4.

The arm budgets leave 5.0 ns of the period outside the chip in each
direction. A sending chip has its ``arm_out`` valid 9.259 - 0.3 - 5.0 = 3.96 ns after its
mean port-register clock, and a receiving chip needs ``arm_in`` within 5.0 ns
of its own. The board trace, plus the time by which the receiving chip's
port registers are clocked earlier than the sender's, must therefore fit
into 1.04 ns.

Each chip's constraints assume 0 ns minimum delay from its own mean clock
arrival, so the difference between the chips' clocks is covered by none of
them. The board clock must be distributed so that the arm port registers of
all cascaded chips are clocked at the same time, within the sending chip's
clock-to-output and trace delay. A receiving chip whose port registers are
clocked later than the sender's by more than that margin breaks hold, and
can take a pulse one cycle early or go metastable.

9 Scan
======

The subsystem has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``
(k = 0 to 7). Chain k passes first through chain k mod 2 of engine k/2
(1,561 flops) and then through the top's own flops. Shift runs at 20 MHz
with ``scan_en`` and ``test_mode`` at 1, and both ``clk`` and ``axi_clk``
must carry the shift clock. The chains are listed below.

========  ============  ===========  ==========================================
Chain     Flops         Top flops    Sections
========  ============  ===========  ==========================================
0 to 5    1,957 each    396 each     engine, then ``clk``
6         1,956         395          engine, then ``clk``
7         1,956         395          engine, ``clk`` (296), a lockup latch,
                                     ``axi_clk`` (99)
========  ============  ===========  ==========================================

The lockup latch is open while ``clk`` is low, so the ``axi_clk`` section
takes the bit half a cycle later. No chain ends on the first stage of a
synchronizer. The project's scan check traces the chains, and its scan shift
simulation shifts through them, in the routed netlists that are handed off.

10 Estimates and open items
===========================

The SRAM macros have typical timing and power views only. Their arcs carry
a 10% derate at the other corners, and every figure that rests on them is
an estimate: the timing of the SRAM read paths, the SRAM share of the power
(5 mW per macro) and through it the IR drop. The top's own Liberty views
time the engines through their abstracts, and flat timing checks both
levels together. The IR figures leave out the chip's grid up to the strap
ends and the current density. Open items, if any, are listed in the README
and in signoff/pending.

11 Release 1.1 (ECO 1)
======================

Release 1.1 is release 1.0 with ECO 1 (specification.rst section 12) made
on the routed top. It is delivered as the level ``trg_top_eco1``, whose
views have the same form as the top's and stand beside the 1.0 views in
``build/handoff/trg_top_eco1/``. Release 1.1.1 changes the testbench
only, and its views are those of release 1.1. The changes that chip
integration sees are listed below.

==================  ==========================================================
Item                Change
==================  ==========================================================
pins, outline,      none: the LEF abstract, pin shapes, pin order, layers,
layers              keep-outs and outline are those of release 1.0
partition           none: the four engines keep their 1.0 layout and views
registers           ``STATUS[11:8]`` reads ``TRIGGERED[3:0]`` (interface.rst
                    section 6.1); release 1.0 reads 0 there
scan chains         chains 3, 4, 6 and 7 are one flop longer
timing              the new path from each engine's ``eng_trigger`` to the
                    register read data is inside the top; port budgets,
                    clocks and resets are unchanged
==================  ==========================================================

The chains of release 1.1 are listed below. The engine part of each chain
is unchanged (1,561 flops).

========  ============  ===========  ==========================================
Chain     Flops         Top flops    Sections
========  ============  ===========  ==========================================
0, 1, 2,  1,957 each    396 each     engine, then ``clk``
5
3, 4      1,958 each    397 each     engine, then ``clk``
6         1,957         396          engine, then ``clk``
7         1,957         396          engine, ``clk`` (297), a lockup latch,
                                     ``axi_clk`` (99)
========  ============  ===========  ==========================================

12 Release 1.2 (second base)
============================

Release 1.2 has the function of release 1.1, built afresh with groups of
tied-off spare cells at both levels for later metal-only ECOs
(specification.rst section 13). It is delivered as the levels
``trg_engine_b2`` and ``trg_top_b2``, whose views have the same form as
the 1.0 views and stand beside the 1.0 and 1.1 views in the hand-off,
named after the level (``trg_top_b2/trg_top_b2.gds``,
``trg_engine_b2/trg_engine_b2_ss.lib`` and so on). The modules inside keep the names ``trg_engine``
and ``trg_top``, so views of two releases cannot be read into one chip
netlist together. The changes that chip integration sees against release
1.1 are listed below.

==================  ==========================================================
Item                Change
==================  ==========================================================
pins, outline,      none: the LEF abstract, pin shapes, pin order, layers,
layers              keep-outs and outline are those of release 1.0
partition           rebuilt with its spare groups, with the 1.0 outline,
                    pins and straps; its layout and views are new
registers           as release 1.1: ``STATUS[11:8]`` reads ``TRIGGERED[3:0]``
spare cells         73 groups (1,825 cells) at the top and 20 (500 cells) in
                    each engine, in the netlist, DEF and GDS, every output
                    unconnected
scan chains         the flops of release 1.1, stitched by placement; no
                    spare is on a chain
timing              port budgets, clocks and resets are unchanged; the
                    figures of run R10 are in runs/signoff_r10.rst
==================  ==========================================================

12.1 Spare-cell map
-------------------

Each level's hand-off carries its spare-cell map
(``trg_top_b2/trg_top_b2_spares.txt`` and
``trg_engine_b2/trg_engine_b2_spares.txt``), the ``spares.txt`` that the
insertion stage writes, with one line for each spare. Its columns are
listed below.

===========  ==================================================================
Column       Contents
===========  ==================================================================
name         instance name, ``spare_g<group>_<kind><n>``
cell         library cell, such as ``sky130_fd_sc_hd__sdfrtp_1``
group        group number
x, y         origin in um, in the level's own coordinates
orient       orientation of the row (``R0`` or ``MX``)
===========  ==================================================================

The engines are placed in orientation R0, so a spare of an engine lies at
the engine's origin plus its listed position. The group's tie nets are
``spare_g<group>_lo`` and ``spare_g<group>_hi``. The spares that an ECO
has used are listed in ``flow/LEVEL/spares_used.txt``, which is empty in
release 1.2.

12.2 Using a spare
------------------

At the top a spare flop is clocked from the nearest ungated ``clk`` leaf,
or from its register group's gated leaf with an enable of its own (``DE``
of a ``sedfxtp_1``, or a ``mux2_1`` in front of the D input of a clear
flop). In the engine every register sits behind the top's engine clock
gate, so a spare flop there takes the engine's own tree and is held by its
own enable, and the function never depends on a gate (specification.rst
section 8.1). A used flop joins a scan chain inside a ``clk`` section, so
that the chains stay within one flop of each other. A change inside the
partition appears in all four engine copies.

A metal-only ECO on the second base is made as listed below.

1. Spares are chosen from the map, nearest the logic that they join.
2. Each used pin is reconnected from the group's tie net to its new net.
   Pins that the change does not use stay on the tie.
3. The touched nets are destroyed and rerouted. Every other cell and net
   is kept as it is, and no cell is added, moved or resized.
4. Every spare used is named in ``flow/LEVEL/spares_used.txt``.
5. The spare check (``make check-spares-b2``) is run. It judges the
   unused spares, and the used ones are judged like any other cell by the
   scan, timing and equivalence checks and by the sign-off command.

13 Release 1.3 (ECO 2)
======================

Release 1.3 is release 1.2 with ECO 2 (specification.rst section 14) made
on the routed second-base top from its spare cells. It is delivered as the
level ``trg_top_b2_eco2``, whose module keeps the name ``trg_top``,
together with the partition ``trg_engine_b2`` and its views of release 1.2.

13.1 Acknowledging a trigger
----------------------------

From release 1.3 ``STATUS[11:8]`` is write-one-to-clear for the flags that
software has read (interface.rst section 6.1). Firmware acknowledges
triggers in the steps below.

1. Poll ``STATUS``.
2. Handle each engine whose bit 8+k is set.
3. Write the bits just read back to ``STATUS`` to clear them.
4. Poll again.

A trigger that falls between the read and the clear stays set and is seen
at the next poll, because a write clears only a flag that a read has
returned. A write of a bit that was not read has no effect, and the other
bits of a ``STATUS`` write are ignored. Arming an engine still clears its
flag, as in releases 1.1 and 1.2, so firmware that re-arms the engine
after each trigger need not write ``STATUS``. After ``axi_rst_n`` firmware
should read ``STATUS`` again before it writes any bit back (interface.rst
section 4.3).

13.2 Changes against release 1.2
--------------------------------

The changes that chip integration sees against release 1.2 are listed
below.

==================  ==========================================================
Item                Change
==================  ==========================================================
pins, outline,      none: the LEF abstract, pin shapes, pin order, layers,
layers              keep-outs and outline are those of release 1.0
partition           none: ``trg_engine_b2`` keeps its 1.2 layout and views,
                    timing views included
supply              none: one supply pair, with the met5 straps and their
                    vias of release 1.2
registers           ``STATUS[11:8]`` is write-one-to-clear for flags that a
                    read has returned (interface.rst section 6.1)
spare cells         the spares used by ECO 2 are connected and marked in the
                    spare-cell map, and the others are as in release 1.2
scan chains         every chain is one flop longer, so the top's part of
                    chains 0 and 1 holds 398 flops and that of the others 397
masks               only mcon, met1 to met4 and the vias between them may
                    change (section 13.3)
timing              port budgets, clocks and resets are unchanged, and the
                    figures of the ECO level are recorded in the README and
                    in runs/
==================  ==========================================================

13.3 Masks
----------

Against release 1.2 only metal and via masks change. No cell is added,
removed, moved or resized, so every base layer is reused. The mask list
names the layers whose shapes differ between the ECO's GDS and the second
base's, from a layer-by-layer comparison. Only mcon, met1, via, met2, via2,
met3, via3 and met4 may appear there, li1 is expected unchanged, and via4
and met5 are held by the frozen check. With the change list, the mask list
is the mask order for the metal-only revision.

13.4 Views
----------

``make handoff`` writes the views of ``trg_top_b2_eco2`` beside those of the
other levels, in the form of the second base's views and named after the
level (``trg_top_b2_eco2/trg_top_b2_eco2.gds``,
``trg_top_b2_eco2/trg_top_b2_eco2_ss.lib`` and so on). The module inside
is still ``trg_top``, so these views cannot be read into one chip netlist
together with those of an earlier release. The partition's views are those
of ``trg_engine_b2``. The ECO level adds the views below.

====================  ========================================================
View                  Contents
====================  ========================================================
spare-cell map        ``trg_top_b2_eco2/trg_top_b2_eco2_spares.txt``, the map
                      of section 12.1 with the spares used by ECO 2 marked
change list           ``trg_top_b2_eco2/trg_top_b2_eco2_changes.txt``, every
                      used spare, every moved pin of a start cell, the taps,
                      clock leaves and scan joins (specification.rst section
                      14.5)
mask list             ``trg_top_b2_eco2/trg_top_b2_eco2_masks.txt``, the
                      layers whose shapes changed against release 1.2, and
                      what was found on li1
====================  ========================================================

14 Release 1.4 (speed grade at 125 MHz)
=======================================

Release 1.4 is the function of release 1.3 at a core clock of 125 MHz
(specification.rst section 15), built afresh as the levels
``trg_engine_g125`` and ``trg_top_g125``. The modules keep the names
``trg_engine`` and ``trg_top``, and the die, pins, pin order, layers,
supply straps and register map are those of release 1.3, so the grade
drops into the same package and board. Its views cannot be read into one
chip netlist together with those of an earlier release.

14.1 Clocks and budgets
-----------------------

The chip's clock controller delivers ``clk`` at 8.000 ns and ``axi_clk``
at 16.000 ns, ``clk`` divided by 2 with its rising edges on every second
rising edge of ``clk`` at the boundary, as in section 4. The port delays
of section 7.1 stay in ns, so the neighbours keep their budgets, and they
still count from the mean clock arrival at the subsystem's port registers.
The time left inside the subsystem after the 0.3 ns setup uncertainty
falls by 1.26 ns on every ``clk`` port and by 2.52 ns on the AXI4-Lite
port, as listed below.

================  ==============  ===============  ================
Ports             Delay           Inside, 108 MHz  Inside, 125 MHz
================  ==============  ===============  ================
``samp_*``        3.7 ns in       5.26 ns          4.00 ns
``trig_*``        4.6 ns out      4.36 ns          3.10 ns
``arm_*``         5.0 ns in, out  3.96 ns          2.70 ns
``s_axi_*``       8.3 ns in, out  9.92 ns          7.40 ns
================  ==============  ===============  ================

Each engine gives the top 4.8 ns of every port in mode ``func`` (60% of
the period) and 30 ns in mode ``scan``, counted from the mean clock
arrival at the engine's registers. The table of these budgets is
``partition_budgets_g125.txt`` in the hand-off, and the budget view
``trg_engine_g125/trg_engine_g125_ss_budget.lib`` carries them for the
top's layout. The worst late delay of the top's side, measured flat at
each position, is in the README.

14.2 What differs from the 108 MHz part
---------------------------------------

The differences that chip integration sees against release 1.3 are listed
below.

==================  ==========================================================
Item                Change
==================  ==========================================================
clocks              ``clk`` 8.000 ns, ``axi_clk`` 16.000 ns; every cycle
                    count at the ports is unchanged, and the AXI4-Lite
                    response stays within the interface's 12 cycles
timing views        Liberty of both levels characterized at 8.000 ns, SDC
                    of both modes at 8.000 ns
partition           rebuilt with the grade's patch: about 10% more cells, the
                    same outline, pins and straps
spare cells         release 1.2's plan at both levels, none used
scan chains         the top's part of each chain is 438 flops (339 and 99
                    behind the lockup latch in chain 7), each engine's two
                    chains 1,601 flops
power               each SRAM taken at 5.8 mW for the IR drop; the standard
                    cells draw more in proportion to the clock
==================  ==========================================================

14.3 Views
----------

``make handoff`` writes the views of ``trg_engine_g125`` and
``trg_top_g125`` beside those of the other levels, in the form of the
second base's views and named after the level
(``trg_top_g125/trg_top_g125.gds``, ``trg_engine_g125/trg_engine_g125_ss.lib``
and so on), with ``partition_budgets_g125.txt`` and both levels'
spare-cell maps.

14.4 Clock tree
---------------

The grade's top clocks the bank from two gates placed at the centre of
their loads: ``u_gate_table`` (the SRAM ``clk0`` pins and read registers)
and ``u_gate_recognizer`` (the recognizer strips). Each is the branch point
of its own tree, and the main tree carries ``clk`` to it. The skew across
both levels stays within 0.8 ns on the sign-off extraction as well as on
the router's, and the chip's clock controller sees one ``clk`` pin whose
insertion delay is in the README. The engines' clock pins are driven ahead
of the top's registers by the partition's own insertion, as in the earlier
releases.

14.5 Testbench
--------------

The grade is verified with its own released bench: the bench of release
1.3 with the grade's cases added by ``grade/g125/tb.patch``, applied after
both ECO patches. Five runs carry the added cases (``+grade=...``) after
their released tests, and the twelve runs keep their released plusargs. A
chip-level environment that reuses the bench of release 1.3 for the grade
still passes at 8.0 ns. The added cases need no other files.

15 Release 1.5 (third base on a smaller die)
============================================

Release 1.5 is the function of release 1.3 at 108 MHz on a die of
2582.00 x 1936.00 um (4.999 mm2) in place of 2817.04 x 2116.16 um
(specification.rst section 16), built as the levels ``trg_engine_b3`` and
``trg_top_b3``. The modules keep the names ``trg_engine`` and ``trg_top``.
Clocks, port delays, register map, memories, layers and the pin order along
each edge are those of release 1.3, so the board sees the same interface.
The package needs its own land pattern, because the die and the pin
positions along each edge differ. Its views cannot be read into one chip
netlist together with those of an earlier release.

15.1 Outline and pins
---------------------

The outline and the spans of the pins along each edge are listed below,
in um from the die's lower left corner. The layers are those of release
1.0 (met3 on the west and east edges, met2 on the north and south edges).

======================  ==================================================
Item                    Release 1.5
======================  ==================================================
die                     2582.00 x 1936.00 um, core 5 um inside
SRAM bank               rows of two macros, tops on the 6.9 um grid, bank
                        from x = 100.3 to 1526.3 um
engines                 660 x 450 um outlines at x = 1821.6 um, y = 5.44,
                        495.04, 984.64 and 1474.24 um, channels 39.6 um
west pins               129 from y = 25.4 to 1908.5 um, 14.6 um apart
east pins               51 from y = 486.2 to 1447.7 um, 18.9 um apart
north pins              122 from x = 1325.5 to 1809.4 um, 4.0 um apart,
                        over the spine and the bank's north strip
south pins              28 from x = 1566.1 to 1781.8 um, 8.0 um apart, over
                        the spine
======================  ==================================================

15.2 Partition
--------------

The partition ``trg_engine_b3`` has a new outline of 660 x 450 um, and its
pin groups keep their edges and order with the spans of release 1.0
scaled to the 450 um west edge (the partition's ``_pins.txt`` view lists
every pin). Its budgets are those of release 1.0: the top's side has
5.5 ns of every port in mode ``func`` and 30 ns in mode ``scan``, counted
from the mean clock arrival at the engine's registers, with the trigger to
``STATUS`` group of its own (``partition_budgets.txt``). The worst late
delay of the top's side at each of the four positions, measured flat, is in
the README.

15.3 What differs from release 1.3
----------------------------------

The differences that chip integration sees are listed below.

==================  ==========================================================
Item                Change
==================  ==========================================================
die and pins        the outline and spans of section 15.1
RTL                 ``trg_word`` builds the match and read-back words per
                    routing strip (``base/b3/rtl.patch``), proved equal to
                    the unpatched RTL, so the function, latency and register
                    map are unchanged
partition           rebuilt in a 660 x 450 um outline, 68% of its core
utilization         66.2% of the core by specification.rst section 7.1's
                    measure, against 55% on the base die
clock tree          buffers ahead of far clock-gate pins, an ``axi_clk``
                    delay chain and delay buffers ahead of the engines'
                    clock pins, set on the routed design
spare cells         release 1.2's plan with places of its own, none used
==================  ==========================================================

15.4 Views
----------

``make handoff`` writes the views of ``trg_engine_b3`` and ``trg_top_b3``
beside those of the other levels, in the form of the second base's views
and named after the level (``trg_top_b3/trg_top_b3.gds``,
``trg_engine_b3/trg_engine_b3_ss.lib`` and so on), with both levels'
spare-cell maps.

15.5 Release 1.5.1
------------------

Release 1.5.1 is release 1.5 with the reset patch of specification.rst
section 3.2. Its pins, outline, partition, constraints and register map are
those of release 1.5, and its top's views are written from the new layout
of run R16. Only the reset of the table strobes and the recognizer enable
differs, which chip integration sees as the table behaviour of section 5.
The views of ``trg_top_b3`` are now those of release 1.5.1, and release
1.5's own views are built from commit d4a4f0c.

16 Releases 1.3.1 and 1.4.1 (ECO 3)
===================================

Release 1.3.1 is release 1.3 and release 1.4.1 is release 1.4, each with
ECO 3 (specification.rst section 17): the table strobes and the recognizer
enable are cleared on a ``clk`` edge of the synchronized reset, so the
tables behave as section 5 states. Each is made on its release's routed
top from spare cells with metal alone and delivered as a level of its own,
whose module keeps the name ``trg_top``.

==================  ======================  ==========================
Release             Top                     Partition
==================  ======================  ==========================
1.3.1               ``trg_top_b2_eco3``     ``trg_engine_b2`` (1.2)
1.4.1               ``trg_top_g125_eco3``   ``trg_engine_g125`` (1.4)
==================  ======================  ==========================

16.1 Changes against releases 1.3 and 1.4
-----------------------------------------

==================  ==========================================================
Item                Change
==================  ==========================================================
pins, outline,      none: the LEF abstract, pin shapes, pin order, layers,
layers              keep-outs and outline are those of the base release
partition           none: the base release's partition and its views
supply              none: the met5 straps and their vias of the base release
resets              ``rst_n`` clears the four table and recognizer registers
                    on a ``clk`` edge; its minimum length and interface.rst
                    section 4.2 are unchanged
registers           none
spare cells         the spares used by ECO 3, the tie cells that hold the
                    clear pins off among them, are connected and marked in
                    the spare-cell map
scan chains         unchanged: ECO 3 takes no flop
masks               only mcon, met1 to met4 and the vias between them may
                    change (section 13.3)
timing              port budgets, clocks and constraints are those of the
                    base release; the figures of each level are in the
                    README and in runs/
==================  ==========================================================

16.2 Views
----------

``make handoff`` writes the views of ``trg_top_b2_eco3`` and
``trg_top_g125_eco3`` beside those of the other levels, in the form of the
ECO 2 top's views and named after the level, with a spare-cell map, a
change list and a mask list against the base release
(``trg_top_b2_eco3/trg_top_b2_eco3_masks.txt`` and so on). The partition's
views are those of the base release.
