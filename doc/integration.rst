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

The views handed to chip integration are listed below. They are made from
the routed database of the last full run. The README states whether that
database is signed off, and signoff/pending lists every limit that is not
met yet.

=========================  ======================================================
View                       Contents
=========================  ======================================================
GDS                        the top, with the partitions and SRAM macros merged
netlist                    the top's Verilog netlist after routing, with the
                           partition and the SRAMs as instances
partition abstract         LEF and Liberty of ``trg_engine``, for flat timing
                           across the hierarchy
LEF                        the top's outline, pins and obstructions
Liberty                    the top's timing view at each corner (slow, fast,
                           typical)
SPEF                       the top's extracted parasitics at each corner, and the
                           partition's
SDC                        one file per mode (``func`` and ``scan``)
pin order                  the name, side and position of every top-level pin
=========================  ======================================================

3 Pins
======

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

The order and position of the pins along each edge are set by the
floorplan scripts. The pin order file and the LEF are the reference for
them, not this document.

4 Clocks
========

``clk`` is the 108 MHz core clock. ``axi_clk`` must be a divided copy of
``clk`` (divide by 2) whose rising edges coincide with every second rising
edge of ``clk`` at the subsystem's pins. The subsystem times the two clocks
as one synchronous system and has no synchronizer between them, so any skew
between the two pins at the boundary falls outside its own sign-off and must
be held by the chip's clock controller. In mode ``scan`` both pins carry the
same 20 MHz shift clock with the same phase.

The insertion delay of the subsystem's clock tree, from the ``clk`` pin to
any register of either level, is limited to 6.8 ns. The measured figure is
recorded in runs/ and the README.

5 Resets
========

Both resets are active low and asserted asynchronously.

* ``rst_n`` resets the whole subsystem and must be applied with both clocks
  running.
* ``axi_rst_n`` resets only the AXI4-Lite slave. The configuration and the
  engines keep running.

The release timing and the minimum length of each reset are given in
interface.rst sections 4.2 and 4.3. In mode ``scan``, ``test_mode`` bypasses
the reset synchronizers.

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
(k = 0 to 7). Chain k passes through one of the two chains of engine k/2, so
every chain contains about 1,900 engine flops plus its share of the top's
flops. The exact chain lengths are recorded in runs/ once scan has been
inserted.
Shift runs at 20 MHz with ``scan_en`` and ``test_mode`` at 1. Lockup latches
join the ``axi_clk`` and ``clk`` sections of each chain, so both clocks must
be driven during shift.

10 Estimates
============

The SRAM macros have typical timing and power views only. Their arcs carry a
10% derate, and every figure that rests on them is an estimate. This
includes the timing of the SRAM read paths, the SRAM share of the power
(5 mW per macro at full rate) and the IR drop. Figures that rest on the
partition abstract rather than on its layout are checked again in flat
timing, whose results are recorded in runs/.
