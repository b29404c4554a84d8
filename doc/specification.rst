.. ============================================================================
.. specification.rst: architecture, floorplan, clocking and budgets
.. ============================================================================

===================================
Eskolaite-TRG design specification
===================================

1 Design
========

Eskolaite-TRG is the trigger subsystem of the logic analyzer acquisition ASIC.
It receives one 128-channel sample per core cycle from the deskew block,
derives 48 events from each sample and evaluates them in four identical
trigger engines. When an engine meets its trigger condition, the subsystem
sends a strobe, the engine number and a 48-bit timestamp to the acquisition
memory controller. All configuration is written over a 32-bit AXI4-Lite
register port that runs at half the core clock. Up to four chips can be
cascaded through the arm pins.

The core clock is 108 MHz, and every engine evaluates every sample with no
stall (108 Msample/s). The process is sky130 with the ``sky130_fd_sc_hd``
cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports,
registers and cycle timing are specified in interface.rst. This document
gives the architecture, floorplan, clocking and budgets behind them.

2 Levels and units
==================

The design is built in two levels. The top level ``trg_top`` contains the
capture, the recognizers, the SRAM macros, event distribution, the arm
matrix, the report unit and the register port. The partition ``trg_engine``
is hardened once and placed four times. The RTL has one module per file, and
the SRAMs, clock gates and synchronizers are instantiated through wrappers.

The units are listed below.

==========================  =========  ===================================================
Unit                        Level      Function
==========================  =========  ===================================================
``trg_capture``             top        sample and valid input registers, pipeline valid
``trg_word``                top        SRAM wrappers, table access path, read-data
                                       registers, AND across the bank
``trg_range``               top        8 range compares on selectable 32-bit groups
``trg_edge``                top        4 edge recognizers with rising and falling masks
``trg_event_hub``           top        event registers and fan-out to the engines
``trg_arm_matrix``          top        arm requests of each engine, ``arm_out``
``trg_report``              top        pending reports, arbitration, timestamp, outputs
``trg_axil``                top        AXI4-Lite slave on ``axi_clk``
``trg_regs``                top        register bus on ``clk``, global registers,
                                       clock-gate enables
``trg_engine``              partition  sequencer, ``NUM_PAIRS`` counter-timer pairs,
                                       engine registers
``trg_sram``                top        wrapper of one SRAM macro
``trg_clock_gate``          top        wrapper of the test-enable clock gate
``trg_sync``                top        two-stage synchronizer of ``axi_rst_n``
``trg_reset_sync``          top        reset synchronizer of ``rst_n``, one per domain
==========================  =========  ===================================================

Every port of the partition is registered next to its pin inside the
partition, so no combinational path crosses the boundary. The engines
interact only through the arm matrix. No flag of one engine is a branch
source of another, because a flag from another engine would arrive a cycle
late and would put top-level wire into the engine's critical loop.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The design has two clocks and two modes. The clock periods in each mode are
listed below, and the constraints use exactly these names.

===========  ==========================================  ==============  ==============
Clock        Source                                      Mode ``func``   Mode ``scan``
===========  ==========================================  ==============  ==============
``clk``      port ``clk``                                9.259 ns        50 ns
``axi_clk``  port ``axi_clk``, ``clk`` divided by 2,     18.518 ns       50 ns, same
             edge-aligned at the boundary                                source and
                                                                         phase as ``clk``
===========  ==========================================  ==============  ==============

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in both modes, with
5% on-chip variation. The target corner is ss, 1.60 V, 100 C, and hold is
also met at ff. There is no asynchronous clock. Because the rising edges of
``axi_clk``
coincide with every second rising edge of ``clk`` at the boundary, paths
between the two domains are timed as synchronous paths. A register access is
handed to the ``clk`` domain as a request held for one full ``axi_clk``
cycle, and executed there on the register bus.

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``scan`` is scan
shift, with both at 1. Every clock gate is the test-enable cell
``sky130_fd_sc_hd__sdlclkp``, so every gated register shifts, and
``test_mode`` bypasses the reset synchronizers.

3.2 Resets
----------

``rst_n`` resets the whole subsystem. It is asserted asynchronously and
released through a reset synchronizer in each clock domain. The engines
receive the synchronized reset and use it synchronously, so each engine's
clock gate is held open while the reset is active. ``axi_rst_n`` resets only
the AXI4-Lite slave, and the configuration, tables, engines and reports keep
running.

``axi_rst_n`` passes through a two-stage synchronizer on ``axi_clk``. The
synchronized reset clears the request and handshake registers and all state
that feeds them, on ``axi_clk`` edges only. Only the AXI ready and valid
outputs are forced low at once. A reset that falls close to an ``axi_clk``
edge therefore cannot clear the request valid and the request address or
data on different edges, which would turn a write into a write of a
corrupted address or value. An access already handed to the ``clk`` domain
completes and only its response is lost.

No register that ``rst_n`` clears asynchronously may drive a write-port pin
of a macro or the enable of a clock gate that clocks a macro, so that a reset
never changes a macro's inputs inside its setup and hold window.

The behaviour at the ports, the release timing and the minimum length of
each reset are given in interface.rst section 4.

4 Pipeline
==========

Every valid sample passes the same register stages, one per cycle, with no
stall. The stages are listed below by the clock edge that registers them,
with E1 the edge that captures the sample at the boundary.

==========  ====================================================  ==================
Edge        Stage                                                 Region
==========  ====================================================  ==================
E1          sample and valid captured                             west strip
E2          SRAM addresses latched in the macros, range and       SRAM bank,
            edge compares registered                              west strip
E2 + half   SRAM read data valid after the falling edge           SRAM bank
E3          all 64 read-data bits of each macro registered        bank strips
            beside the macro pins
E4          32 word events (AND across the bank), range, edge     spine
            and arm events registered in the event hub
E5          events registered at the engine inputs                engines
E6          level, counter, timer and flag registers, trigger     engines
E7          report arbitration, timestamp, output registers       east strip
==========  ====================================================  ==================

The 48 events are 32 word-pattern matches, 8 range matches, 4 edge matches
and the 4 registered ``arm_in`` pins. The sample events are qualified by the
sample's valid bit, and the arm events are not. A pattern matches when the
table bits of all 16 slices for that pattern are 1, so the reduction across
the bank is a 16-input AND per pattern.

A trigger on an event leaves 7 cycles after its sample enters. A trigger that
waits for a counter or timer flag takes 8 cycles, because the flag is
registered at E6 and the branch reads it in the following cycle. The
requirement is at most 8 cycles, so no stage can be added anywhere in the
pipeline. The half-cycle SRAM read and the one-cycle crossing of the events
from the spine to four engines spread over the die must both close in the
stages above. The cycle-exact latencies are given in interface.rst section 9.

5 Engine
========

5.1 Levels and branches
-----------------------

An engine has 8 levels with two branches each, and makes one decision per
armed cycle. Branch 0 has priority over branch 1. A branch that is taken
sets the next level, can raise the trigger and the arm output, and gives
every counter and every timer one of four actions (none, start, stop,
reset). A trigger disarms the engine.

5.2 Sources and conditions
--------------------------

Each branch selects its condition from 48 + 4 x ``NUM_PAIRS`` + 1 sources
(97 at the planned 12 pairs): the 48 events, the four flags of each of the
engine's own pairs and a constant 1. The condition can be inverted.

An inverted sample event must not be true for a missing sample. For the
sample events, the inversion is therefore applied first and the result is
ANDed with the eligible valid of the sample. A condition on NOT word event 5
is then true only for an eligible sample in which event 5 is false, and is
never true in a gap of ``samp_valid`` or while the pipeline behind a newly
armed engine is still empty. Conditions on flags, arm events and the
constant do not depend on valid. The exact rule is in interface.rst
section 7.2.

5.3 Counter-timer pairs
-----------------------

Each pair holds a 40-bit occurrence counter with a limit and a 40-bit timer
with a low and a high bound. The counter counts eligible samples on which its
selected event is true while it runs. The timer counts core cycles while it
runs. The counter flag ``REACHED`` and the timer flags ``ABOVE``, ``BELOW``
and ``WITHIN`` are registered, and each is computed from the value that its
counter or timer will hold after the current cycle, so a branch sees every
update through the previous cycle. Counters and timers advance only while
the engine is armed, independent of the clock gates, so register reads of a
disarmed engine cannot move them.

5.4 Critical loop
-----------------

The level update closes in one cycle and sets the clock. The level register
and the registered flags select the taken branch, and the branch's actions
reach every counter and timer bit in the same cycle. The RTL keeps this loop
short by three rules.

1. The conditions of all 16 branches are selected from their sources in
   parallel, from registered state. The level register only chooses between
   finished conditions.
2. The next value of each flag is computed for every possible action (hold,
   count, reset) from registered state, and the taken branch only selects
   among them. No adder or comparator follows the branch decision.
3. The level register and the decoded action of the current level are
   duplicated per group of pairs, so that no single net fans out to all
   80 bits of every pair.

5.5 Arming
----------

An engine is armed by software, by an ``arm_in`` pin or by the arm output of
an engine (its own included), as its ``ARM_SOURCE`` register selects. The
latency of each path in cycles is given in interface.rst section 7.4.

An arming starts a fresh run. On the arming edge the engine goes to level 0,
every counter and timer is reset and stopped, and every flag is loaded with
its value for a zero count under the limits and bounds that are set at that
moment. A ``REACHED`` flag left from the previous run therefore cannot fire
at once, and a ``BELOW`` flag is correct in the first armed cycle after its
bound has been written while the engine was disarmed. The flag values are
given in interface.rst section 7.4.

The samples that an engine evaluates after arming are defined from its arm
request alone. Samples captured before a fixed edge after the request are
not eligible, and the first edge event is eligible one sample later, because
the previous sample of the first eligible one may not have been captured.
The result is then the same whether or not another engine kept the
recognizer pipeline running. The edges are given in interface.rst
section 7.5.

5.6 Trigger reports
-------------------

The report port carries one report per cycle, and up to four engines can
trigger in the same cycle. Each engine therefore has one pending report in
the report unit, which stores the timestamp of the engine's uncontended
report cycle. Waiting reports are sent in round-robin order, and a report
sent late keeps its stored timestamp. An arm request for an engine whose
report has not been sent is held and delivered after the report has been
sent. An engine can therefore never trigger with a report still pending,
and the pending storage can never overflow, even when engines re-arm and
trigger every few cycles. The order and timing are given in interface.rst
sections 7.4 and 8.

6 Memories
==========

The word tables are held in eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros of 683.1 x 416.54 um each, 2.28 mm2 together. Macro m holds the
tables of slices 2m and 2m+1. Port 0 (read-write) reads the first slice at
addresses 0 to 255, and port 1 (read-only) reads the second at addresses
256 to 511. The address of each port is its slice's 8 channels, and each
32-bit word holds one bit per pattern. The register port reads and writes
the tables through port 0, and only while every engine is disarmed.
Otherwise the access is refused (interface.rst section 5.2).

The macro latches its inputs on the rising clock edge and drives read data
after the falling edge, so the read data has half a cycle to reach its E3
register. Port 0's read data leaves the macro's south edge and port 1's its
north edge, in orientation R0. Each read-data pin can drive only 27.6 fF,
less than the wire capacitance of 350 um of met3 (about 30 fF). Every E3
register is therefore placed in the rows directly beside its pin, and every
macro edge that carries read data faces placement rows.

The macros have typical timing and power views only. Their timing arcs
carry a 10% derate, and every figure that rests on them is an estimate. This
applies to the E2 to E3 paths, the SRAM share of the IR drop and every
power figure that includes the macros.

7 Floorplan
===========

7.1 Outline
-----------

Starting utilization is the area of all standard cells of both levels (taps
included, fill excluded, after scan insertion and the first global
placement) plus the area of the SRAM macros, over the core area. The
partitions count by their cells, not by their outlines. The core is the 4:3
rectangle that gives 55% by this measure, and the die adds a 5 um margin on
every side.

The first outline follows from the cell-area estimate as below.

====================================  ======================================
Quantity                              Value
====================================  ======================================
standard cells, 4 engines             4 x 0.196 = 0.784 mm2
standard cells, top                   0.183 mm2
standard cells, total                 0.97 mm2
SRAM macros                           8 x 0.2845 = 2.28 mm2
core at 55%                           (0.97 + 2.28) / 0.55 = 5.90 mm2
core, 4:3                             2805 x 2104 um
die, 5 um margin                      2815 x 2114 um = 5.95 mm2
====================================  ======================================

The die limit is 6 mm2. Solving the same relations for a 6 mm2 die gives a
core of 2817 x 2113 um and a largest cell area of about 1.0 mm2, so the
outline has only about 0.03 mm2 of cell area in reserve. The cell area is
tracked from the first synthesis and recovered in the RTL and in synthesis,
never by removing function. The outline is fixed from the measured area at
RTL freeze. The measured figures are recorded in runs/ and the README.

7.2 Regions
-----------

The data flows from west to east, and the regions follow it. Their widths
are listed below.

==================  =============================================  ==============
Region              Contents                                       Width
==================  =============================================  ==============
west strip          sample input registers, range and edge         120 um
                    recognizers
SRAM bank           2 x 4 macros, read-data registers in the       1426.2 um
                    strips
spine               AND across the bank, event hub, register       400 um
                    port (north end), arm matrix and scan (south
                    end), clock gates
engine column       four ``trg_engine`` copies                     750 um
east strip          report unit, timestamp, output registers       100 um
==================  =============================================  ==============

The regions add up to 2796.2 um, which leaves 8.8 um of the 2805 um core
width spare.

7.3 SRAM bank
-------------

The bank has two columns and four rows of macros. Its width is
2 x 683.1 + 60 = 1426.2 um, with a 60 um gap between the columns. Its height
is 4 x 416.54 = 1666.16 um of macros plus five horizontal strips, one
between each pair of rows and one along each of the bank's north and south
sides. The strips share the remaining 2104 - 1666.16 = 437.84 um, which gives
87.57 um each. Each strip has a 10 um keep-out on each macro side and
67.57 um between them for placement, room for 24 rows of the 2.72 um cell
height.

The macro rows are mirrored in pairs, with R0 and MX rows alternating. The
two macro edges that face an inner strip then carry the read data of the same
port, so each strip holds the E3 registers of one port. The 60 um column gap
and the keep-outs carry no logic apart from the strips' rows.

7.4 Engine column
-----------------

The four engines are stacked in one column, all in orientation R0, with a
40 um channel between neighbours. The column height is
4 x 490 + 3 x 40 = 2080 um, which leaves 24 um of the 2104 um core height.
Each engine outline is 750 x 490 um = 0.3675 mm2, so the estimated
0.196 mm2 of cells fills it to 53%. Every pin that talks to the spine is on
the west edge of each engine: events, the register port and its read data,
arm requests and arm outputs, reset, clock and scan. Only the trigger
output is on the east edge, facing the report unit in the east strip.

7.5 Layers
----------

The partition routes on met1 to met4 and brings its supply out on met4. The
top routes signals on met1 to met4, and uses met5 for power only. Its met5
straps join the partitions' met4 supply. No top-level signal crosses a
partition, so the top blocks signal routing over the engines apart from
their pins.

8 Clock tree and power
======================

8.1 Clock gates
---------------

The ``clk`` tree enters at the south edge and runs up the spine. Every gate
is a ``trg_clock_gate`` in the spine or the strips. The gates and their
enables are listed below.

===============  ===========================================  =========================================
Gate             Drives                                       Enabled while
===============  ===========================================  =========================================
engine k         clock pin of engine k                        engine k armed, an arm request for it
                                                              pending one cycle ahead, a register
                                                              access to it, ``rst_n`` active, or
                                                              within 2 cycles after it disarms
recognizer       capture, range, edge and read-data           any engine armed or about to be armed,
                 registers, SRAM ``clk1``                     or within the pipeline depth after the
                                                              last one disarms
table            SRAM ``clk0``                                as the recognizer, or a table access
                                                              in progress
register words   configuration registers of the top           a write to that word
===============  ===========================================  =========================================

Function never depends on a gate. Every register that a gate stops is also
held by its own enable, so the design behaves the same with every gate open.
The valid bits are on ungated clocks. While a gate's enable winds down, the
stages behind it load valid 0, so a stage that opens again holds no old
sample, and the edge recognizers' previous sample is marked invalid.

8.2 Insertion delay and skew
----------------------------

Insertion delay is at most 6.8 ns and skew at most 0.8 ns across both
levels, measured on the flat design. The first budget is 2.0 ns inside the
partition and 4.0 ns at the top, which leaves 0.8 ns of the insertion limit
in reserve. The SRAM clock pins are balanced against the top's registers,
and each engine's clock pin is driven earlier by the partition's own
insertion delay, so that the engine registers are clocked with the top's.

8.3 Power
---------

Idle is all engines disarmed with the register port active. The engine and
recognizer gates are then closed, and most of the remaining power is in the
top's clock tree. Idle standard-cell power must be at most 15% of full-load
standard-cell power, measured on the final netlists of both levels with the
activity of the testbench's idle and workload runs.

The static IR-drop limit is 3% per rail. The drops of the two levels add, so
the limit is shared as 2% at the top and 1% inside the partition. Each SRAM
macro is taken at 5 mW (40 mW for the bank), which is an estimate
(section 6).

9 Budgets and scan
==================

9.1 Partition budgets
---------------------

Each engine gives 60% of the period to the top's side of every port. The
input delay is 0.6 x 9.259 = 5.56 ns, rounded down to 5.5 ns, and the
output delay is also 5.5 ns. The partition's side then has
9.259 - 0.3 - 5.5 = 3.46 ns for a pin-to-register or register-to-pin path,
which holds easily because every port is registered next to its pin. The
budgets must be met at the farthest of the four positions, and flat timing
checks them at every position.

The top's layout times each engine through its timing view, whose arcs
state only the pin registers' own setup and clock-to-output. For the slow
corner the layout reads a copy of the view in which every budgeted arc is
raised to what leaves the top exactly its 5.5 ns, counted from the
engine's insertion delay I (about 1.4 ns at ss):

* input setup = 9.259 - 0.3 - 5.5 - I,
* output clock-to-output = (I + 9.259 - 0.3 - 5.5) / 1.05, the late derate
  being applied again by the top.

The top's ordinary setup repair then holds its side of every port to the
budget. Sign-off and flat timing read the plain views. The scan ports keep
their 30 ns shift budget, which the functional period does not bind, and
are left out of the copy. The split of the period between the levels is
not re-derived from flight times: with the read-data and arm pins on the
west edge, the top's side measured flat stays under 4.3 ns at every
position.

9.2 Top-level port budgets
--------------------------

The external delays of the top-level ports are the specification's limits
and are listed below with the time that remains inside the subsystem after
the 0.3 ns setup uncertainty.

================  ============  ==============  ==============  ========
Ports             Clock         Input delay     Output delay    Inside
================  ============  ==============  ==============  ========
``samp_*``        ``clk``       3.7 ns                          5.26 ns
``trig_*``        ``clk``                       4.6 ns          4.36 ns
``arm_*``         ``clk``       5.0 ns          5.0 ns          3.96 ns
``s_axi_*``       ``axi_clk``   8.3 ns          8.3 ns          9.92 ns
``scan_*``        ``clk``       20% of period   20% of period
all, mode scan    ``clk``       10 ns           10 ns
================  ============  ==============  ==============  ========

The minimum input and output delay is 0 ns for every port. Each port is
driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF.

All port budgets, at both levels, count from the mean clock arrival at the
port registers, as the specification's limits define them. The clock tree's
insertion delay is therefore not taken from the output budgets. The port
registers of each interface must be clocked close to that mean, and the
sign-off timing check measures their spread. Chip integration must give the
neighbouring blocks the same reference, so that the neighbours' registers on
these paths are clocked at that mean arrival. Between cascaded chips the arm
paths also depend on the difference between the chips' clocks, which no chip's
own constraints cover, and hold is the risk there. The integration rules for
both are in integration.rst.

9.3 Scan
--------

Both levels are full scan. Each engine has two chains of about 1,900 flops.
The top stitches its own flops into eight chains, and chain k (k = 0 to 7)
passes through chain k mod 2 of engine k/2 (integer division). The chains are
ordered by placement. The flops of the ``axi_clk`` domain form their own
sections of the chains, joined to ``clk`` sections through lockup latches.
Shift runs at 20 MHz (mode ``scan``).

10 Sign-off
===========

The design is signed off in two levels, ``trg_engine`` and ``trg_top``, in
the modes ``func`` and ``scan``. The sign-off command is configured in
``signoff/trg_engine.toml`` and ``signoff/trg_top.toml``, which include the
locked limits in ``signoff/trg_engine.limits.toml`` and
``signoff/trg_top.limits.toml``. The engine is tested where it stands, by
the top's testbench, and its arming also at its own pins, by the unit
testbench described at the end of this section.

The testbench checks the design against a reference model written from
interface.rst, and prints two figures from its workload run, listed below.

============================  =========================================================  ========
Figure                        Meaning                                                    Goal
============================  =========================================================  ========
``FIGURE throughput_msps``    samples evaluated by all four engines, per microsecond     >= 108
                              of simulated time
``FIGURE latency_cycles``     longest time from a sample at the boundary to its          <= 8
                              trigger strobe without contention, flag triggers
                              included
============================  =========================================================  ========

The sign-off command's bench may not reach inside the design, so the clock
gates are checked by a second bench, ``trg_gate_tb``. It wraps the first one,
binds a tap to every ``sky130_fd_sc_hd__sdlclkp`` cell and runs with
``+gates``. Each enable is read before the edge that it lets through and
compared with the model's state of the same cycle, by the rules below. R is
the cycle of a delivered arm request or of a ``DISARM`` write, D the edge at
which an engine disarms, and Rn the n-th edge after ``rst_n`` (section 4.2
of interface.rst). Every test enable must equal ``scan_en``.

============  ============================================  ==========================================
Gate          Open                                          Closed
============  ============================================  ==========================================
engine k      ``rst_n`` low and cycles R1 and R2, engine    from cycle R5 on, outside the cases on the
              armed, cycles R+1 and R+2, cycles D and D+1,  left and outside every access to it
              two cycles in a row during an access to it
recognizer    any engine armed or arming, and cycles D to   from cycle D+5 of the last engine
              D+3 after the last one disarms
table         whenever the recognizer gate is open, two     recognizer gate closed and no table access
              cycles in a row during an accepted table
              access
register      one cycle during each write to their words    outside a write to their words
words         (global: ``ARM_SOURCE`` writes and
              ``TIME_LO`` reads)
============  ============================================  ==========================================

Cycles R3 and R4 of the engine gates, cycle D+4 of the recognizer gate and
writes to the unused offset +0xC of a range recognizer are left free,
because the specification does not fix them.

The project's own scripts cover what the sign-off command does not measure:
utilization, clock insertion delay and skew across both levels, flat timing
across the hierarchy, the idle power ratio, a scan shift simulation through
every chain, and a four-state simulation from an unknown start with both resets
held from time 0, in which no control output is unknown after reset and every
register word reads its reset value. The scan chain check, the scan shift and
the four-state simulation of the netlists read each level's routed netlist
(``final.v``), which is the one handed off, and take the top together with
the partition's routed netlist. The clock tree, the repair stages and the ECO
stages change cells after placement, so these checks do not read the placed
netlist. The measured figures are recorded in runs/ and the README, each with
the run that produced it. A limit that is not met yet is listed in
``signoff/pending`` with its figure.

The range recognizers also have a unit testbench, ``tb/range_unit_tb.sv``
(``make range-unit``). It drives ``trg_range`` through the recognizer and
range clock gates as the top does, with ``recognizer_enable`` as a register
on ``clk``, and compares ``hit_e3`` in every cycle with a model in which each
edge of the gated recognizer clock loads the hit with LOW <= v <= HIGH of the
selected group and ``hit_e3`` with the previous hit. The bench writes and
reads back every register word of the eight recognizers, and drives each
recognizer's LOW-1, LOW, HIGH and HIGH+1 in every channel group, with
single-value, inverted and full-range bounds, in enable windows of 1 to 21
cycles with the gate closed between them. A run passes only when every
recognizer has shown ``hit_e3`` at 1 and at 0 and has held both with the
gate closed. The bench runs from the five start states of ``trg_range``
listed below.

=====================  ====================================================
Start                  State of ``trg_range`` at time 0
=====================  ====================================================
``x``                  unknown, in four states
``zero``, ``one``      every bit at 0, every bit at 1
``random2``,           two-state draws 2 and 3, which power ``hit_e3[0]``
``random3``            up at 1 and at 0
=====================  ====================================================

The bench covers survivor 107 of the release draw at ``trg_top_b3`` (run
V11), which inverts ``recognizer_enable`` as the load condition of
recognizer 0's hit.
Behind the gate, ``recognizer_enable`` is 1 at every edge of the recognizer
clock, so the hit registers of that recognizer never load and ``hit_e3[0]``
keeps its power-up value. The top's bench can only see this where that value
differs from the one that its test expects, and the mutant survived run V11
while run R14 caught it. The unit bench fails on it from every start
(``make range-unit-faults``, case ``range_enable_inverted.patch``). Each
target takes about 3 s, most of it in reading the make files, and both run
in the function lane of CI.

The engine has a unit testbench too, ``tb/engine_unit_tb.sv``
(``make engine-unit``). It drives ``trg_engine`` alone at its pins, with
``scan_en`` and ``test_mode`` at 0, and reads each pair's ``COUNT``,
``TIME`` and ``PAIR_STATUS`` words and ``ENGINE_STATUS`` through the
register port. In its armed run, level 0 starts every counter and timer,
each pair counts its own word event, and pulses on events 44 and 45 stop
the timers one at a time. Every pair then holds its own nonzero count and
time, and the last timer is still running at the disarm. Every word read
is compared with the value that the bench's plan gives, and ``eng_armed``,
``eng_rvalid`` and the zero read data outside the valid cycle are checked
in every cycle, with a request at the pins in cycle c taking effect at edge
c+2 (interface.rst section 7.4). The steps after reset and programming are
listed below.

===============  ==========================================  ==========================================
Step             Requests at the pins                        Result
===============  ==========================================  ==========================================
armed run        ``xarm_arm``, later ``xarm_disarm`` alone   planned counts, times, running states and
                                                             flags, held while events arrive
joint request    ``xarm_arm`` and ``xarm_disarm`` together   engine stays disarmed and every word is
                 for 1 cycle and for 4 cycles, and           unchanged
                 ``xarm_disarm`` for 2 cycles with
                 ``xarm_arm`` in the second
plain arm        ``xarm_arm``, then ``xarm_disarm`` in the   armed for 1 cycle, counters, timers,
                 next cycle                                  running states and level at 0, flags at
                                                             their values for a zero count
armed            a lone ``xarm_arm`` (ignored), then both    disarmed at the second edge, and no count
                 together                                    in the cycle of the disarm
===============  ==========================================  ==========================================

The bench covers the survivor that the partition's mutation check has left
since run R7, ``!disarm_request`` in the arming term of
``rtl/trg_engine_seq.v`` (line 129). The top cannot reach it, because the
arm matrix drops an arm request in the cycle of a ``DISARM`` write for the
same engine and registers both together, so no engine sees the two requests
in one cycle. Without the term, a joint request leaves the engine disarmed
but clears every pair. The unit bench fails on it at ``COUNT_LO`` of pair 0
(``make engine-unit-faults``, case ``engine_arm_with_disarm.patch``), and
its plain arm shows that the bench sees a real clear. It runs from X only,
because every register of the partition is reset or loaded in every cycle
before it is read. Each target takes about 3 s, most of it in reading the
make files, and both run at the end of the mutation lane of CI. The sign-off
command's mutation check runs the top's testbench, so it still counts the
mutant as a survivor.

11 Parameter NUM_PAIRS
======================

``NUM_PAIRS`` sets the number of counter-timer pairs per engine. It accepts
4 to 14, and 12 are planned. The estimate at 12 pairs is about 19,000 cells
per engine and 19,000 at the top, 95,000 placed cells in all. The value is
set from the first synthesis, to the one for which the four engines and the
top together come nearest 95,000 placed cells, and is held in
``rtl/trg_params.vh``. Both levels are always built at this full size.

Placed with scan, the two levels come to 93,426 cells at 10 pairs, 99,926
at 11 and 107,237 at 12, taps and fill aside, so ``NUM_PAIRS`` is 10. The
runs are recorded in ``runs/sizing.rst``.

12 ECO 1 (release 1.1)
======================

12.1 Change
-----------

An engine disarms itself at its trigger exactly as a ``DISARM`` write
disarms it, and its report is pending for a few cycles only, so software
that polls ``STATUS`` could not tell the two apart in release 1.0. ECO 1
adds ``STATUS[11:8]``, the ``TRIGGERED`` flags of interface.rst section
6.1. Each flag is a register of ``trg_regs`` on the ungated ``clk``, reset
by ``rst_n``:

    TRIGGERED[k] <= eng_trigger[k] | (TRIGGERED[k] & ~arm_request[k])

``arm_request`` is the arm matrix's ``arm_delay``, the arm pulse that the
engine registers one edge later, so the clear lands on the edge at which the
engine becomes armed. The read data is ``TRIGGERED[k] | eng_trigger[k]``
because the armed state falls on the edge at which ``eng_trigger`` rises.
The new path from each engine's ``eng_trigger`` pin to the read data belongs
to the trigger group of the partition budgets (section 9.1).

12.2 What stays frozen
----------------------

Release 1.0 stays exactly as signed off. ``rtl/``, ``constraints/``,
``flow/trg_top/`` and ``flow/trg_engine/`` are not edited, the partition
and its layout are unchanged, and ``make`` still builds the 1.0 database
from them. The RTL and testbench changes are patches in ``eco/eco1/``,
which ``make`` applies to a copy of ``rtl/`` and ``tb/`` under ``build/``.
The patched RTL is synthesized only as the reference of the equivalence
checks.

12.3 ECO stage
--------------

``flow/trg_top_eco1/eco.tcl`` runs on the filled, routed 1.0 top
(``build/trg_top/final.odb``) and makes the change as listed below.

1. Every start instance is set firm and kept from repair. Fill stays
   touchable.
2. The cells of the change are drawn by name and wired to nets found by
   query: the registers ``u_regs.response_data[8+k]``,
   ``u_arm_matrix.arm_delay[k]``, ``u_regs.address[15:2]`` and
   ``u_regs.short_access``, and each engine's ``eng_trigger`` pin. A signal
   is tapped where its repeater tree passes nearest to the new gate, on a
   net of the source's polarity. There are 25 cells:

   ================================  =====================================
   Cells                             Function
   ================================  =====================================
   4 ``sdfrtp_1``                    ``u_regs.triggered[k]``
   4 ``and2b_1``, 4 ``or2_1``        set and clear of each flag
   4 ``or2_1``                       ``TRIGGERED[k] | eng_trigger[k]``
   3 ``nor4_1``, ``and4_1``,         decode of the ``STATUS`` word with
   ``and3_1``                        ``short_access``
   4 ``a21o_1``                      read data: the old D input of
                                     ``response_data[8+k]`` OR the
                                     decoded flag
   ================================  =====================================

3. Each new cell takes the place of a run of abutting fill cells of exactly
   its width, the nearest to its logic within 150 um, and only that fill is
   removed.
4. Each flag is clocked from the nearest leaf of the ungated ``clk`` tree.
5. The flags join chains 6 and 7 and two of chains 0 to 5, in ``clk``
   sections, at the links that add the least wire, so the top's chains
   still differ by one flop at most. The stage writes its own chain report.
6. Repair buffers and sizes on the new nets and the nets whose pins
   changed, with every start cell and every other start net untouchable,
   first on placement estimates and again on the extracted routes. Cells
   that it adds or sizes are seated in the fill in the same way.
7. Incremental global and detailed routing on met1 to met4. The partitions
   block those layers, and the list of changes fails on any rerouted wire
   across a partition.
8. ``flow/trg_top_eco1/finish.tcl`` writes the database, netlist, DEF and
   GDS and extracts the three corners.

``scripts/eco_changes.py`` lists every cell added, fill cell removed and
net rerouted, from the 1.0 and ECO DEFs (``make eco1-changes``). The ECO
netlist is proved equal to the patched RTL by the equivalence checker
(``make equiv-eco1``) and by the sign-off command.

12.4 Sign-off
-------------

The ECO level is ``trg_top_eco1``, configured in
``signoff/trg_top_eco1.toml``, which includes the locked
``signoff/trg_top_eco1.limits.toml`` (the top's limits), reads the patched
RTL and testbench, and starts its ``[frozen]`` check from the routed 1.0
DEF with placement, pins, pin order and outline kept. Its own goals bound
the size of the change: no cell moved, and the cells added and nets
rerouted that the run record derives. The frozen check counts no fill cell
as a start cell, so the removed fill is recorded in the list of changes
rather than excepted. The project's own checks of section 10 run again on
the ECO top.

13 Second base (release 1.2)
============================

13.1 Levels and sources
-----------------------

Release 1.2 is the second base for later metal-only ECOs. It has the
function of release 1.1, built afresh, with groups of tied-off spare cells
placed at both levels. The levels are ``trg_engine_b2`` and ``trg_top_b2``
(``flow/b2.mk``), and their modules keep the names ``trg_engine`` and
``trg_top``. The ``STATUS[11:8]`` flags of ECO 1 are now synthesized from
``rtl/`` with ``eco/eco1/rtl.patch`` applied, and are no longer drawn into a
routed layout. The partition's RTL is that of release 1.0, so the
partition's layout starts from the 1.0 partition's netlist and the top's
from the patched top's netlist. The sign-off configurations are
``signoff/trg_engine_b2.toml`` and ``signoff/trg_top_b2.toml``.

13.2 What stays as release 1.0
------------------------------

The outline (2817.04 x 2116.16 um), the pins, the fences and channels, the
power grid, the clock-tree plan, the scan plan and the constraints are those
of release 1.0. Each level runs the 1.0 stage scripts and settings in a
build folder of its own. One stage is added between the power grid and
global placement, which inserts the spare groups (``flow/spares/insert.tcl``).
The settings of each level (``flow/LEVEL/settings.tcl``) read the 1.0
settings and add only the spare settings and the scan exclusion of
sections 13.5 and 13.6.

13.3 Spare group
----------------

Every group holds the same 25 cells at both levels
(``flow/spares/mix.txt``). The mix is taken from the cells that ECO 1 added
and from the commonest logic fixes. ECO 1 added 27 cells: the 25 of its
patch (4 ``sdfrtp_1``, 4 ``and2b_1``, 8 ``or2_1``, 4 ``a21o_1``,
3 ``nor4_1``, an ``and4_1`` and an ``and3_1``) and 2 repair buffers. The
logic cells of the group have drive 1 or 2. The cells and the reason for
each are listed below, by the kind that names them (section 13.7).

===========  ==============  =====  ==================================================
Kind         Cell            Count  Reason
===========  ==============  =====  ==================================================
``sdfrtp``   ``sdfrtp_1``    2      scan flop with asynchronous clear, the cell that
                                    the scan swap makes of a register like ECO 1's
                                    flags
``sedfxtp``  ``sedfxtp_1``   2      scan flop with enable, for a register on a gated
                                    or shared clock leaf (section 13.8)
``mux2``     ``mux2_1``      2      enable in front of the D input of a clear flop
``and2b``    ``and2b_1``     1      set and clear of ECO 1's flags
``or2``      ``or2_1``       1      set and clear, and read data of ECO 1's flags
``a21o``     ``a21o_1``      1      read-data merge of ECO 1
``and3``     ``and3_1``      1      register decode of ECO 1
``and4``     ``and4_1``      1      register decode of ECO 1
``nor4``     ``nor4_1``      1      register decode of ECO 1
``nand2``    ``nand2_1``     3      common fix, and with ``nor2`` and ``inv`` builds
                                    wider AND and OR functions
``nor2``     ``nor2_1``      3      common fix, as ``nand2``
``aoi21``    ``a21oi_1``     1      common fix
``oai21``    ``o21ai_1``     1      common fix
``xor2``     ``xor2_1``      1      compare and parity fixes
``inv``      ``inv_2``       2      polarity, and the output of a NAND or NOR
                                    turned into AND or OR
``buf``      ``buf_4``       1      repeater on a long new net
``tie``      ``conb_1``      1      the group's constant low and high
===========  ==============  =====  ==================================================

The cells of a group are 95.68 um wide in all, about 260 um2.

13.4 Count
----------

The number of groups at a level is 2% of the level's placed cells (fill
excluded, taps counted) divided by 25, rounded up, and is raised where the
coverage rule of section 13.9 needs more. The counts, from the placed cells
of the 1.0 layouts, are listed below.

=================  ============  ========  ============  =============  ======  ===========
Level              1.0 placed    By share  Added for     Added near     Groups  Spare cells
                   cells                   coverage      register file
=================  ============  ========  ============  =============  ======  ===========
``trg_engine_b2``  24,318        20        0             0              20      500
``trg_top_b2``     42,426        34        36            3              73      1,825
=================  ============  ========  ============  =============  ======  ===========

Coverage sets the top's count. The five bank strips (about 1.4 mm long
between the SRAM rows), the west strip and the east strip are long and
narrow, and need a group about every 300 um to keep every cell within
200 um of one. With four engine copies the subsystem holds 153 groups and
3,825 spare cells, about 0.040 mm2. The floorplan check gives the
utilization with and without the spares.

13.5 Placement
--------------

The plan of each level is generated by ``scripts/spare_plan.py``
(``make spare-plan``) from the routed 1.0 layout and committed as
``flow/LEVEL/spare_groups.txt``, one centre for each group. The flow reads
the committed plan and never regenerates it. The plan is made in four steps.

1. Centres are found by a k-means over the logic cells, weighted so that
   groups are denser where the logic is dense.
2. Each centre is moved to the nearest point outside the keep-outs below.
3. While a logic cell outside the channels and halos lies farther than
   170 um from every centre, a group is added at the allowed point nearest
   to it.
4. At the top, groups are added near the centre of the register file's
   cells (``u_regs``) until at least four centres lie within 100 um of it.
   The margin allows for the register file, which the second base places
   about 60 um north of its 1.0 place, and for the group's own extent.

The plan radius of 170 um lies below the check's 200 um because the second
base's own placement moves the logic a little. The keep-outs of a centre
are listed below.

==================  ==========  =============================================
Keep-out            Distance    Reason
==================  ==========  =============================================
die edge            15 um       pin keep-out
every macro         15 um       10 um halo, and the row that the flow gives
                                to cells beside the SRAM read-data pins
channels            whole gap   gap of at most 70 um between two facing
                                macros: the 37.68 um channels between the
                                engines and the 60 um SRAM column gaps
==================  ==========  =============================================

The 87 um bank strips are wider than 70 um and are not channels.

The insertion stage places each group in two abutting rows, at the free
row pair and column nearest its centre. The cells alternate between the two
rows, widest first, and the tie cell stands in the middle of the upper
row. One free site is left beside every cell, which also keeps ``conb_1``
off the neighbours that break rule npc.2 beside it. A row of a group spans
at most 70 um. A group that finds no room stops the stage.

13.6 Tie-off and protection
---------------------------

Every spare is placed FIRM and set don't-touch, and the group's tie nets
are set don't-touch. A FIRM cell is fixed for the placers and a don't-touch
cell is kept from repair, so placement, repair, the clock tree, hold
repair, fill and routing go round the spares. The
pins of each spare are connected as listed below.

=================================================  ============================
Pins                                               Connection
=================================================  ============================
data, select, scan data, scan enable, enable and   ``spare_g<group>_lo`` (tie
clock inputs                                       ``LO``)
``RESET_B`` of ``sdfrtp_1``                        ``spare_g<group>_hi`` (tie
                                                   ``HI``), clear inactive
outputs                                            unconnected
=================================================  ============================

The spares drive nothing and take no part in the function, so the
equivalence checks of both levels need no exception for them. The clock
pins of the spare flops carry no clock, so the clock tree has no sink
there. The scripts that would judge a spare flop as a register leave every
instance named ``spare_*`` out by name and report the count: the scan
stitch (``scan_exclude``), the scan check (``--exclude``) and flat timing
(``FLAT_SPARES``). Flat timing also checks that no spare clock pin has a
clock. Seen flat, there are 612 spare clock pins, 292 at the top and 80 in
each engine copy.

13.7 Names
----------

The names of the spares and their nets are listed below.

=============================  ====================================================
Object                         Name
=============================  ====================================================
spare cell                     ``spare_g<group>_<kind><n>``, with n counted from 0
                               within the group
kind                           ``sdfrtp``, ``sedfxtp``, ``mux2``, ``and2b``,
                               ``or2``, ``a21o``, ``and3``, ``and4``, ``nor4``,
                               ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``,
                               ``inv``, ``buf``, ``tie``
tie nets                       ``spare_g<group>_lo`` and ``spare_g<group>_hi``
spare-cell map                 ``build/LEVEL/spares.txt``, written by the
                               insertion stage: name, cell, group, origin x and y
                               (um) and orientation of every spare
spares used                    ``flow/LEVEL/spares_used.txt``, one name a line,
                               empty in release 1.2
=============================  ====================================================

The hand-off carries each level's ``spares.txt`` as its spare-cell map
(integration.rst section 12).

13.8 Use in a later ECO
-----------------------

A spare is used by reconnecting its pins from the group's tie nets to the
new nets and rerouting the touched nets, with no cell added or moved. At the
top a spare flop is clocked from the nearest ungated ``clk`` leaf, or from
its register group's gated leaf with an enable of its own (``DE`` of a
``sedfxtp_1``, or a ``mux2_1`` in front of the D input of a clear flop).
Every register of the engine sits behind the top's engine clock gate, so a
spare flop in the engine takes the engine's own tree and is held by its own
enable. The function then never depends on a gate (section 8.1). A used
flop joins a scan chain inside a ``clk`` section, so that the chains stay
within one flop of each other. A change inside the partition appears in all
four engine copies.

The ECO names every spare that it uses in ``flow/LEVEL/spares_used.txt``.
The spare check then judges only the others, and a used spare is judged
like any other cell by the scan, timing and equivalence checks and by the
sign-off command.

13.9 Checks
-----------

``scripts/check_spares.py`` (``make check-spares-b2``) reads each routed
level's DEF, its spare-cell map, the mix and the list of used spares, and
checks the items below. It first checks that every name in
``spares_used.txt`` is a listed spare and is listed once. A complete group
is one whose 25 cells are all placed as listed and none of which is used.

====  ==================  ======================================================
Item  Report key          Rule
====  ==================  ======================================================
a     ``spare_groups``    every group holds exactly the cells of the mix, with
                          the listed cell, and every ``spare_*`` instance of the
                          DEF is in the map
b     ``spare_ties``      every input of an unused spare is on its group's tie
                          net as section 13.6 specifies, and the tie nets reach
                          no cell outside the group
c     ``spare_outputs``   every output of an unused spare is on no net or alone
                          on its net
d     ``spare_scan``      no unused spare flop is in a scan chain or on a clock
                          net: its ``SCD``, ``SCE`` and ``CLK`` are on the tie
                          net
e     ``spare_places``    every spare keeps the cell, origin and orientation at
                          which it was inserted, and is FIXED in the DEF
f     ``spare_coverage``  every logic cell outside the channels and halos, taps
                          and fill excluded, lies within 200 um of every cell of
                          at least one complete group
g     ``spare_regfile``   at the top, at least four complete groups lie within
                          200 um of the centre of the ``u_regs`` cells
====  ==================  ======================================================

``scripts/eco1_spare_map.py`` (``make eco1-spare-map``) maps ECO 1 onto the
top of the second base in spares alone. Each cell that ECO 1 added is built
from free spares nearest the point where it joins the logic of the ECO 1
top. A spare of the cell's own function is taken where one is free within
200 um, and several spares otherwise (an OR2 from a NOR2 and an INV, for
example). The result is a count over positions, with the distance of every
spare used, the spares beyond 200 um and the functions built from several
spares. No net is changed and no timing is run. The map fails when a cell
cannot be built. runs/signoff_r10.rst gives its figures.

Every check of release 1.0 (section 10) runs again on the second base:
the floorplan, scan chain, slack, scan shift, reset X, flat timing, idle
power and IR checks (``make own-checks-b2``), the equivalence checks of
both levels and the sign-off command on both configurations. The reset X
check and flat timing watch the ``TRIGGERED`` flags as on the ECO 1 top.
The development builds are recorded in runs/b2_sb1.rst (runs SB1 and
SB2), the whole sign-off in runs/signoff_r10.rst (run R10) and the release
runs in runs/release_1_2.rst (run V4).

14 ECO 2 (release 1.3)
======================

14.1 Change
-----------

``TRIGGERED[k]`` is cleared only by arming engine k again, and an arming
restarts the engine's sequence at level 0 and clears its counters and
timers. Firmware that handles a trigger and leaves the engine disarmed
therefore has no way to acknowledge the flag in releases 1.1 and 1.2. ECO 2
makes ``STATUS[11:8]`` write-one-to-clear for the flags that software has
read (interface.rst section 6.1). A 4-bit clear strobe and the internal
flags ``SEEN[3:0]`` are added to ``trg_regs`` as registers on the ungated
``clk``, reset by ``rst_n``, and the flags become::

    clear[k]     <= status_write & data[8+k]
    SEEN[k]      <= ~(arm_request[k] | clear[k])
                    & ((status_read & (TRIGGERED[k] | eng_trigger[k]))
                       | (SEEN[k] & ~eng_trigger[k]))
    TRIGGERED[k] <= eng_trigger[k]
                    | (TRIGGERED[k] & ~(arm_request[k] | (clear[k] & SEEN[k])))

``status_write`` is high in the first cycle of a write to the ``STATUS``
word (``write_start``, the cycle in which ``ARM`` and ``DISARM`` writes are
decoded), and ``status_read`` in the cycle in which a ``STATUS`` read
registers its data (``short_access`` of a read). The read data is still
``TRIGGERED[k] | eng_trigger[k]``.

``SEEN[k]`` is 1 when the set flag has been returned by a ``STATUS`` read
since it was last set, so a clear removes only a trigger that software has
read. An engine re-armed from ``arm_in`` or by an engine can trigger again
between the firmware's read and the clear edge. That trigger clears
``SEEN[k]`` and is kept, and the next poll reads it as set
(design_review.rst section 5, case M1).

The new paths from each engine's ``eng_trigger`` pin to ``SEEN[k]`` belong
to the trigger group of the partition budgets (section 9.1), as the path
of ECO 1 to the read data does.

14.2 Events on one edge
-----------------------

For one engine k, five events change the flags: a trigger, an arming, a
``STATUS`` read that returns bit 8+k = 1, a clear and ``rst_n``. The edge
at which each one takes effect is defined in interface.rst section 6.1.
Every pair of them is listed below with its outcome.

====================  =========  ===============================  =============
Pair                  Can meet   ``TRIGGERED[k]``                 ``SEEN[k]``
====================  =========  ===============================  =============
trigger, arming       no         set                              cleared
trigger, read         yes        set                              set
trigger, clear        yes        set, the trigger is kept         cleared
arming, read          yes        cleared                          cleared
arming, clear         yes        cleared                          cleared
read, clear           no         cleared if ``SEEN[k]`` was 1,    cleared
                                 else unchanged
``rst_n``, any other  yes        cleared                          cleared
====================  =========  ===============================  =============

For the two pairs that cannot meet, the table gives the outcome that the
equations of section 14.1 define.

A trigger and an arming of one engine cannot meet. The flag takes a trigger
at edge e+1, one edge after the edge e at which the engine registers it. An
arming at edge e+1 would need an arm request in cycle e-2 (interface.rst
section 7.4), which the arm matrix drops because the engine is then armed
or an earlier request for it is still on its way. A request from cycle e on
is held while ``eng_trigger`` is high or the report is pending, so the
engine is armed again at edge e+5 at the earliest.

A read and a clear cannot meet. The slave takes one access at a time and
hands the next access to the ``clk`` domain only after the response of the
previous one has been taken (interface.rst section 5.1). A read registers
its data, and a write reaches its clear edge, before the response, so the
events of two accesses lie at least 14 ``clk`` edges apart. An access that
``axi_rst_n`` cuts off still completes in the ``clk`` domain long before the
next one starts, because ``axi_rst_n`` lasts at least 16 ``axi_clk``
cycles.

``rst_n`` clears both flags, the clear strobe and every source of the other
events, so it wins over any of them, and no event is pending when it is
released. No three of the other four events can meet, because every set of
three holds either a trigger and an arming or a read and a clear.

14.3 Levels and sources
-----------------------

The ECO level is ``trg_top_b2_eco2`` (``flow/eco2.mk``), whose module is
``trg_top``. Its partition is ``trg_engine_b2`` with the views of release
1.2, unchanged. The RTL is ``rtl/`` with ``eco/eco1/rtl.patch`` and then
``eco/eco2/rtl.patch`` applied under ``build/``, and the testbench is
patched in the same way with the testbench patches of both ECOs. The
synthesized patched RTL is the reference of the equivalence checks. The
files of releases 1.0, 1.1 and 1.2 are not edited, the sign-off command's
lock compares them, and their layouts stay byte for byte as signed off.

14.4 Metal-only change
----------------------

ECO 2 is made on the routed and filled database of ``trg_top_b2``, so that
only metal and via masks would be remade after tape-out. No cell is added,
removed, moved or resized, fill and taps included. Every cell of the change
is a spare of ``trg_top_b2``, taken by query. The candidates are the
complete groups whose centre lies within 300 um of the centre of the
``u_regs`` cells. The two groups nearest the access registers (``start``,
``write``, ``short_access``) take the zero test of the address, and each
flag then takes the remaining group nearest to its ``TRIGGERED`` flop, so
that its logic is local and only the two strobes cross between groups.
Within a group the spare nearest to the point of use is taken. The cells
are listed below.

=============  =====  ===========================================================
Cell           Count  Function
=============  =====  ===========================================================
``sdfrtp_1``   8      ``clear[3:0]`` and ``SEEN[3:0]``, two in each flag group
``nor2_1``     14     six for the 12 address bits that are 0 in the ``STATUS``
                      word (two bits a gate, three gates in each zero group),
                      and two in each flag group for the ``SEEN`` terms below
``and3_1``     4      the three NOR2 outputs of each zero group, and the two
                      strobes from both zero tests and the one term
``and4_1``     2      the two address bits that are 1, with ``start`` and
                      ``write`` for the write strobe and with ``short_access``
                      and the inverted ``write`` for the read strobe
``inv_2``      3      ``write``, the write strobe and the buffered read strobe,
                      inverted
``buf_4``      9      the read strobe to the four flag groups, and eight scan
                      links (see below)
``and2b_1``    4      clear strobe data, the data bit AND NOT the inverted write
                      strobe
``a21o_1``     4      ``arm_request | (clear & SEEN)``, into the flag's
                      next-state gate in place of ``arm_request``
``or2_1``      4      ``arm_request | clear``
``a21oi_1``    4      ``~((status_read & TRIGGERED) | SEEN)``
``mux2_1``     4      ``SEEN`` next: the hold term (NOR2 of the ``or2_1`` and
                      ``a21oi_1`` outputs) while ``eng_trigger`` is low, the
                      renew term (NOR2 of the ``or2_1`` output and the inverted
                      read strobe) while it is high
=============  =====  ===========================================================

The trigger arrives late in the cycle from the partition (its output
budget), so it selects between the two outcomes right ahead of the ``SEEN``
flop. The address is decoded in two levels of small gates within each
group, since a NOR4 or AND4 that drives a wire between groups was too slow
at the slow corner (run X1, runs/eco2_x1.rst). Signals are taken from their
repeater trees where these pass nearest to the gate that reads them, on a
net of the right polarity, and never at the output of a repeater of the
smallest size.

Setup or hold repair, if it is needed, uses spare buffers and inverters
only. The ECO lists every spare that it uses, with its function and nets,
in ``flow/trg_top_b2_eco2/spares_used.txt``. A used spare keeps its
instance name, and its inputs leave the group's tie nets, whose tie cell
stays for the rest of the group.

Pins of start cells move in two places only, and the change list names each
one:

* the arm input of each flag's existing next-state gate, which takes the
  ``a21o_1`` output (four pins),
* for each joined scan chain, the scan input (``SCD``) of the flop that
  follows the new one, or the ``scan_out`` connection at the end of the
  chain (eight pins, case M3).

Each used flop is clocked from the nearest leaf of the ungated ``clk`` tree
that clocks ``u_regs`` flops, with at most two new sinks on a leaf, and no
clock cell is added. ``RESET_B`` takes the reset net of the ``TRIGGERED``
flops, and ``SCE`` the scan enable tree where it passes nearest. Each flop
joins a different one of the top's eight chains inside a ``clk`` section,
so that no lockup latch is needed. The assignment takes the least added
wire, with the wire from the link's driver counted twice, since it loads a
flop's functional output or a small repeater. A link longer than 250 um
gets a spare ``buf_4`` at its driving end, near the link's driver from the
nearest group that has one, or after the new flop from a candidate group.
The chains of 397 and 396 top flops then hold 398 and 397, and still differ
by one flop at most. The ECO stage writes its own chain report.

Only the changed nets are rerouted, on met1 to met4 and their vias, and
via4 and met5 are not touched. To keep every other wire exactly as it was,
the router works in a scratch copy of the layout in which every unchanged
net is a special net with its wires as fixed shapes. It routes the changed
nets alone, and their wiring is spliced back into the ECO's DEF. An antenna
violation is mended by a change of layer only, never by a diode, because a
diode would be a new cell.

14.5 Frozen check, change list and mask list
--------------------------------------------

The ``[frozen]`` check of the ECO level is set as listed below.

===========  ================================================================
Item         Setting
===========  ================================================================
start        ``build/trg_top_b2/final.def``, the routed second-base top
kept         ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
             ``clock_tree``, with the used spare flops as the tree's new sinks
layers       ``via4`` and ``met5``
goals        cells added, removed, moved and resized 0, nets rerouted at most
             the changed nets plus what the first run's record derives
===========  ================================================================

li1 is not held, because the mcon that the router puts on a used spare's
li1 output pin brings its own li1 enclosure (case M2). li1 is shown
unchanged by the mask comparison instead.

The mask comparison compares the ECO's GDS with the second base's layer by
layer and lists the layers whose shapes changed. Only mcon, met1, via,
met2, via2, met3, via3 and met4 may appear in the list, li1 is expected
unchanged, and the list states what it found on li1. The change list names
every used spare, every rerouted net and every moved pin of a start cell.
With the change list, the mask list is the mask order of a metal-only
revision.

14.6 Checks
-----------

On the ECO level the spare check reads the list of used spares and judges
the unused ones as at the base (items a to e of section 13.9). It also
checks that each used spare is connected as listed, and that each used
flop is clocked, reset and in a scan chain. Coverage stays a rule of
``trg_top_b2``. On the ECO level the check reports the worst distance from
a logic cell to an unused spare of each kind, and the cells that no longer
have a complete group within 200 um.

Every own check of section 10 runs again on the ECO top: the floorplan,
scan chain and scan shift checks at the new chain lengths, slack, flat
timing in every mode and corner with the budgets at all four positions and
the trigger group, clock insertion, skew and clock-pin slew, the four-state
reset check with its register reads, idle power and IR drop. The name
exclusions of section 13.6 leave out only unused spares, so the scan
stitch, the scan check and flat timing count a used spare like any other
cell, and flat timing's check that no spare clock pin has a clock skips the
used flops.

14.7 Sign-off
-------------

The ECO level is configured in ``signoff/trg_top_b2_eco2.toml``, which
includes the locked ``signoff/trg_top_b2_eco2.limits.toml`` (the limits of
``trg_top``) and reads the patched RTL and testbench. ``make signoff``
builds and signs off the ECO level after the second base, and
``make handoff`` writes its views beside the others (integration.rst
section 13). The result is release 1.3.

15 Speed grade at 125 MHz (release 1.4)
=======================================

15.1 Design
-----------

Release 1.4 is the 125 Msample/s member of the board family. It has the
die, pins, memories, register map and function of release 1.3, with ECO 1
and ECO 2 synthesized, and runs the core clock ``clk`` at 8.000 ns. Both
levels are built afresh from the RTL, as the second base was.

15.2 Levels and sources
-----------------------

The levels are ``trg_engine_g125`` (module ``trg_engine``, placed four
times) and ``trg_top_g125`` (module ``trg_top``), built by
``flow/g125.mk``. They are configured in ``signoff/trg_engine_g125.toml``
and ``signoff/trg_top_g125.toml``, which include the locked limits of the
same names. The RTL is ``rtl/`` with ``eco/eco1/rtl.patch``,
``eco/eco2/rtl.patch`` and then ``grade/g125/rtl.patch`` applied under
``build/trg_top_g125/src``. ``NUM_PAIRS`` stays 10. The files of releases
1.0 to 1.3 are locked and their builds are not changed, so their layouts
stay byte for byte as signed off.

15.3 Clocks and modes
---------------------

The clock periods, of which only the functional ones differ from
section 3.1, are listed below.

===========  ==========================================  ==============  ==============
Clock        Source                                      Mode ``func``   Mode ``scan``
===========  ==========================================  ==============  ==============
``clk``      port ``clk``                                8.000 ns        50 ns
``axi_clk``  port ``axi_clk``, ``clk`` divided by 2,     16.000 ns       50 ns, same
             edge-aligned at the boundary                                source and
                                                                         phase as ``clk``
===========  ==========================================  ==============  ==============

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns, with 5% on-chip
variation. Setup is met at ss, 1.60 V, 100 C, hold at ff, and the
clock-pin slew is measured at tt. The constraints
``constraints/trg_engine_g125.sdc`` and ``constraints/trg_top_g125.sdc``
are the release constraints with only the period and the partition budget
changed.

15.4 Top-level port budgets
---------------------------

The external delays of the top-level ports stay in nanoseconds, because
board and neighbour delays do not scale with the clock. They are listed
below with the time that remains inside after the 0.3 ns setup
uncertainty.

================  ============  ==============  ==============  ========
Ports             Clock         Input delay     Output delay    Inside
================  ============  ==============  ==============  ========
``samp_*``        ``clk``       3.7 ns                          4.0 ns
``trig_*``        ``clk``                       4.6 ns          3.1 ns
``arm_*``         ``clk``       5.0 ns          5.0 ns          2.7 ns
``s_axi_*``       ``axi_clk``   8.3 ns          8.3 ns          7.4 ns
``scan_*``        ``clk``       20% of period   20% of period
all, mode scan    ``clk``       10 ns           10 ns
================  ============  ==============  ==============  ========

Minimum delays, drivers, loads and the reference at the mean clock arrival
are those of section 9.2.

15.5 Partition budgets
----------------------

The budgets are derived as in section 9.1. The top's side of every port
has 0.6 x 8.000 = 4.8 ns exactly, and the partition's side has
8.000 - 0.3 - 4.8 = 2.9 ns for a pin-to-register or register-to-pin path.
The slow copy of the engine's view that the top's layout reads carries
them as below, with I the engine's insertion delay:

* input setup = 8.000 - 0.3 - 4.8 - I,
* output clock-to-output = (I + 8.000 - 0.3 - 4.8) / 1.05.

The scan ports keep their 30 ns shift budget. The paths from each engine's
``eng_trigger`` pin to the ``STATUS`` registers (the trigger group of
sections 12.1 and 14.1) keep a budget of their own, which equals the top's
side and is now 4.8 ns. Flat timing judges the budgets and the trigger
group at all four engine positions.

15.6 What stays as release 1.3
------------------------------

The grade is a drop-in for the 108 MHz part, and the items listed below
stay exactly as in release 1.3.

======================  =========================================================
Item                    As in release 1.3
======================  =========================================================
ports, pin order        interface.rst sections 2 and 3
outline, floorplan      2817.04 x 2116.16 um, section 7
register map            interface.rst section 6
cycle counts            at most 8 cycles from sample to strobe, 7 for event
                        triggers, one sample per cycle (125.0 Msample/s)
register bus edges      access start, short access, the ``STATUS`` clear strobe
                        and ``SEEN``, and ``eng_rvalid`` at n+2 (interface.rst
                        section 3)
======================  =========================================================

The register bus keeps its edges because the engine gate and the checks of
release 1.3 are bound to them. For an access that starts at edge s, the
gate's access window passes engine edges s+2 to s+4, and the clock-gate
bench and the ECO 2 watch check the released edges (design_review.rst
section 6, cases G3 and G4). The AXI response time may change, within the
12 ``axi_clk`` cycles of interface.rst section 5.1.

15.7 Timing changes
-------------------

``grade/g125/rtl.patch`` changes only the timing inside the design. Logic
is moved across existing register stages, duplicated, encoded differently
or precomputed, and no stage is added between a sample and its strobe. The
level-update loop of section 5.4 stays one cycle, because a branch must see
every update through the previous cycle, and is cured by shorter logic.
Read paths are cured by decoding into registered selects one stage
earlier, so that the read data keeps its edge. The changes and the paths that called
for each of them are listed in the run records of the timing work
(runs/g125_timing.rst) and in the README.

15.8 Timing closure
-------------------

Setup is judged by path class at both levels. ``flow/classes.tcl`` reports
the worst setup slack at ss of each class in the tables
``flow/trg_engine_g125/classes.txt`` and ``flow/trg_top_g125/classes.txt``,
on the placed databases (``make classes-g125``) and after routing
(``make classes-final-g125``). The classes are listed below.

======  ===================  ===================================================
Level   Class                Paths
======  ===================  ===================================================
engine  ``level_loop``       level-update loop
engine  ``flag_precompute``  into counters, timers, run bits and flags
engine  ``read_back``        read mux into ``eng_rdata`` and ``eng_rvalid``
engine  ``register_bus``     register writes into the configuration registers
engine  ``inputs``           input ports into their registers
engine  ``outputs``          registers to the output ports
top     ``read_back``        read-back mux into the response and AXI read data
top     ``range_compares``   range and edge compares into their match registers
top     ``seen_decode``      ECO 2 decode into ``SEEN``, ``TRIGGERED``, clear
top     ``table_access``     register file into the SRAMs' address and write pins
top     ``sram_read``        half-cycle SRAM read into the rows beside it
top     ``event_hub``        event hub (E4)
top     ``event_crossing``   event hub into the engines (E4 to E5)
top     ``register_bus``     register bus into the engines
top     ``trigger_report``   trigger into the report unit and ``STATUS``
top     ``arming``           from ``eng_armed`` and ``eng_arm_out``
top     ``ports_in``         input ports into their registers
top     ``ports_out``        registers to the output ports
top     ``clock_gates``      clock-gate enables, timed to the gate's clock pin
======  ===================  ===================================================

The timing work ends when the placed setup slack at ss is at least
+0.45 ns in every class at both levels. The margin covers the 0.31 to
0.46 ns that the clock tree and routing took from the engine at 108 MHz
(design_review.rst case G1). A floorplan or placement change is made only
for a cause read in a report, and the run record names it.

The layout differs from the second base's in five settings, each made for
a cause found in a run (runs/g125_timing.rst, runs/g125_skew.rst), as
listed below.

====================================  ============================================
Setting                               Cause
====================================  ============================================
partition port buffers locked at      the tree stage's setup repair moved input
their pins after placement            buffers up to 110 um inside, and the stubs
(``flow/trg_engine_g125/ports.tcl``)  broke the antenna rule at the top (run GS1)
repair of the routed partition,       the routed read-back missed by 0.073 ns
0.10 ns setup and hold margins        (run GT1)
(``flow/trg_engine_g125/eco.tcl``)
top clock tree built for balance      built with the data paths in view, it
alone                                 clocked the top's registers 0.5 ns after
                                      the engines' (flat skew 0.95 ns, run GA2)
routed repair of the top with a       the final extraction took 0.12 ns from the
0.15 ns setup margin                  route stage's repair (run GA3)
table and recognizer clock gates      placed in the spine, they drove gated trunks
placed at the centre of their loads   of 1.1 to 1.8 mm across the bank, which the
before the tree                       sign-off extraction prices up to 0.27 ns
(``flow/trg_top_g125/gates.tcl``)     slower (flat skew 0.861 ns, run R12)
====================================  ============================================

15.9 Floorplan, spares, power and clock
---------------------------------------

The floorplan and outline are those of release 1.0. The floorplan check
reports the utilization by the measure of section 7.1, and it must be at
most 60% for the grade. The band around 55% that the bases were held to
would leave no room for upsizing (case G6).

The top is checked on its placement after the gates stage, from a DEF of
that stage's database (``gates.def``), because the stage moves the two
bank clock gates and legalizes the cells around them, which the keep-out
and utilization items read. The partition is checked on its placed DEF,
since its ports stage only locks the port buffers where they stand.

Both levels take release 1.2's spare plan, with its mix, count, places,
tie-off, protection and coverage within 200 um (section 13), and reuse
``flow/trg_engine_b2/spare_groups.txt`` and ``flow/trg_top_b2/spare_groups.txt``,
because every base from release 1.2 on takes metal-only changes.

The power and clock limits of section 8, taken at 125 MHz, are listed
below.

========================  ======================================================
Figure                    Limit
========================  ======================================================
SRAM power for IR drop    5.8 mW for each macro at full rate (5 mW at 108 MHz,
                          scaled with the clock)
static IR drop            2% at the top, 1% inside the partition
idle power                15% of full-load standard-cell power, both at 125 MHz
clock insertion delay     6.8 ns across both levels
clock skew                0.8 ns across both levels
clock-pin slew at tt      150 ps, with 135 ps as the aim
========================  ======================================================

15.10 Testbench
---------------

The grade levels have a released bench of their own: the bench of release
1.3 (``tb/`` with the testbench patches of both ECOs) with the grade's
cases added by ``grade/g125/tb.patch``. The patch is applied last under
``build/``, after the grade's RTL patch, and the grade's design
descriptions name the bench that results. Releases 1.0 to 1.3 keep the
bench that they were released with. ``make bench-extended-g125`` and
``make bench-sim-extended-g125`` run it with the ECO 2 watch in Verilator
and in the simulator, and ``+period_ns=8.0`` is added to every run.

The patch only adds. It creates ``tb/trg_tb_grade.svh``, which exists only
inside the patch, adds two lines to ``tb/trg_tb.sv`` (the include and a
call of the added cases before the run's closing task), and appends a
``+grade`` plusarg to five runs of ``tb/bench.json``. Every released run
keeps its plusargs as the first part of its entry, runs its stimulus and
checks as released and before anything added, and ends with the released
closing task. The twelve runs and their cases are listed below.

=======================================  =======================  ==========================================
Released run                             Added plusarg            Cases added after the released test
=======================================  =======================  ==========================================
``+test=idle``                           ``+grade=reads``         every word of the four engine windows and
                                                                  of the top's registers, read back with
                                                                  both arming states
``+test=rearm``                          ``+grade=ranges,edges``  all range recognizers with bounds that
                                                                  differ in every nibble, and every edge
                                                                  channel up and down
``+test=arm_paths``                      ``+grade=actions``       every branch of every level, counter and
                                                                  timer actions of every pair in all four
                                                                  engines
``+test=flags``                          ``+grade=limits``        every flag of every pair at its
                                                                  boundaries, traced on ``arm_out`` each
                                                                  cycle
``+test=reports,triggered,acknowledge``  ``+grade=reports``       two to four engines triggering up to four
                                                                  cycles apart from every arbitration
                                                                  pointer
the other seven runs                     none                     none
=======================================  =======================  ==========================================

The added cases start each from their own reset, drive through the
released drivers and are judged by the released model and by their own
expected values at the pins. ``make check-bench-additive-g125``
(``scripts/check_bench_additive.py``) applies the patch hunk by hunk to the
released files and fails on a removed or changed line, a changed run, a
thirteenth run, an added plusarg that nothing reads, code inside a released
task, a verdict of its own or a process of its own. Its damaged patches are
in ``tests/cases/g125_bench/`` (``make check-bench-additive-g125-faults``).

The locked bench, without the patch, still runs and passes at both grade
levels at 8.0 ns (``make bench-g125`` and ``make bench-sim-g125``, with the
ECO 2 watch, from ``build/trg_top_g125/released``).

The project keeps a single pending list, ``tb/pending``, in place of
``signoff/pending``. It narrows the locked row ``*`` to rows that name only
``trg_engine_g125`` or ``trg_top_g125``, each with its figure and cause,
and it is empty for the release run (case G2). A row of a sign-off check is
keyed ``LEVEL:CHECK``. A row of one of the project's own checks is keyed
``LEVEL_CHECK`` (``trg_top_g125_flat_timing_signoff``, for example),
because the sign-off command takes every ``LEVEL:CHECK`` key as one of its
own checks.

The grade bench of the timing work (``grade/g125/tb/``, an extra bench of
both grade levels, ``make bench-extra-g125``) stays beside the released
one. Wrong variants of the grade's RTL in ``tests/cases/g125/`` show what
it catches (``make bench-extra-g125-faults``). A release run counts the
released bench alone (cases G5 and G7).

15.11 Checks and sign-off
-------------------------

Every own check of the second base runs at both grade levels, namely the
floorplan check with utilization, the scan chain check and scan shift,
routed slack, flat timing in every mode and corner with the budgets at all
four positions and the trigger group, the clock figures, the four-state
reset check with its register reads, idle power, IR drop, the spare check
and the SRAM read-data loads. Both grade levels must give SIGNOFF PASS.
``make signoff`` builds and signs them off after the released levels, and
``make handoff`` writes their views beside the others (integration.rst).

A target that three different attempts, each founded on a report, still
miss stays in ``tb/pending`` with its best figure, the fastest clock at
which the design closes, and its cause. Its row then stays at the release
runs, every other row is gone, the release goes on from the best routed
layout, and the README states that release 1.4 is not signed off on that
target (case G11). Otherwise the list is empty at the release runs. The
result is release 1.4.

16 Third base on a smaller die (release 1.5)
============================================

16.1 Design
-----------

Release 1.5 is the volume part of the board family. It has the function,
clocks, pins by edge and order, memories and register map of release 1.3,
with ECO 1 and ECO 2 synthesized, at 108 MHz, on a die of at most
5.00 mm2 in place of the base die's 5.961 mm2. The smaller die lowers the
part's die cost. Both levels are built afresh from the RTL, as the second
base and the speed grade were.

16.2 Levels and sources
-----------------------

The levels are ``trg_engine_b3`` (module ``trg_engine``, placed four times)
and ``trg_top_b3`` (module ``trg_top``), built by ``flow/b3.mk`` and
configured in ``signoff/trg_engine_b3.toml`` and ``signoff/trg_top_b3.toml``,
which include the locked limits of the same names. The RTL is ``rtl/`` with
``eco/eco1/rtl.patch``, ``eco/eco2/rtl.patch`` and then the third base's
own ``base/b3/rtl.patch`` applied under ``build/trg_top_b3/src``.
The reset patch ``base/b3/rtl_reset.patch`` follows (section 3.2).
``NUM_PAIRS`` stays 10, the constraints are the released
``constraints/trg_engine.sdc`` and ``constraints/trg_top.sdc``, and the
testbench is the released one with both ECO testbench patches, at
9.259 ns. The files of releases 1.0 to 1.4 are locked and their builds are
not changed.

16.3 Outline rule
-----------------

The outline rule of section 7.1 (a 4:3 rectangle at 55% starting
utilization, under 6 mm2) belongs to the base die, and releases 1.0 to 1.4
keep it. The third base has a rule of its own. Its die is a 4:3 rectangle
of at most 5.00 mm2, fixed once after the routed trial of section 16.6, and
its starting utilization follows from the die. The die limit is the
specification's (``die_area_um2`` at ``trg_top_b3``). The third base
departs from the base die's 55% on purpose, because the volume part is
priced by die area. Every other target of the specification holds
unchanged.

The starting utilization by the measure of section 7.1 is derived below
from the placed trial (run B3T).

====================================  ======================================
Quantity                              Value
====================================  ======================================
die                                   2582.00 x 1936.00 um = 4.999 mm2
core, whole rows and sites            2571.86 x 1923.04 um = 4.946 mm2
standard cells, top (taps, spares)    0.223 mm2
standard cells, 4 engines             4 x 0.194 = 0.775 mm2
SRAM macros                           8 x 0.2845 = 2.276 mm2
starting utilization                  3.275 / 4.946 = 66.22%
====================================  ======================================

16.4 Strip words
----------------

At 1923 um of core height the four macro rows leave 257 um for the five
bank strips, against 439 um on the base die. Every wire between the west
strip and the spine crosses the bank in a strip, on met1 and met3, since
the macros block met1, met2 and nearly all of met3. The released bank
sends every read-data register's output to the spine, 128 nets out of each
inner strip. The third base's only RTL change, ``base/b3/rtl.patch`` in
``trg_word``, reduces them in the strip where the registers stand.

===========  ==============================  ==========================
Strip        Registers                       Words leaving the strip
===========  ==============================  ==========================
0 (south)    port 0 of macros 0 and 1        match word, read-back word
1            port 1 of macros 0 to 3         match word
2            port 0 of macros 2 to 5         match word, read-back word
3            port 1 of macros 4 to 7         match word
4 (north)    port 0 of macros 6 and 7        match word, read-back word
===========  ==============================  ==========================

Each strip's match word is the AND of its registers, and ``match`` is the
AND of the five words. Each port 0 strip selects its read-back word by
``table_address`` bit 11 (and bit 13 in strip 2), and
``table_read_data`` selects one of the three words by bits 13 and 12. All
of it is combinational between the existing read-data registers and their
loads, so the latency stays 8 cycles and the function is unchanged. The
strip words carry the ``keep`` attribute, because synthesis otherwise
regroups the AND across strips (it kept 64 of the 160 match bits as
strip words). ``make equiv-patch-b3`` proves the synthesized patched
``trg_word`` equal to the unpatched RTL with the equivalence checker, and
``make equiv-patch-b3-faults`` shows a read-back taken from the wrong strip
and a register left out of a strip word refuted, and a patch that touches
another file refused. ``make strip-groups-b3`` counts the strip words in a
netlist.

The placement puts the gates of each word in the middle rows of its strip,
under the registers that they read, and holds them there through global
placement, as it holds the read-data registers beside the macro pins.

16.5 Floorplan
--------------

The die, macros and regions of the third base are listed below. The macro
rows keep their tops 0.8 um above a multiple of 6.9 um (section 7.3), and
the rows alternate R0 and MX as on the base die.

=========================  ==========================================
Item                       Value
=========================  ==========================================
west strip                 95 um
SRAM bank                  2 x 683.1 + 60 um column gap = 1426.2 um
spine                      295.3 um
engine column              660 um
east strip                 95.2 um
strips 0 to 4, south up    34.2, 38.9, 114.8, 38.9, 30.2 um
engine outline             660 x 450 um, core 648.60 x 437.92 um
engine channels            39.6 um
=========================  ==========================================

The strip heights, the spine and the engine share the core as follows.

* The strips share 1923.04 - 4 x 416.54 = 256.9 um. The table of nets
  against tracks (``scripts/track_table.py``, run on the floorplan before
  placement) counts for each strip the wires that cross the bank, the
  strip's words and the spine's wires to the macro pins that face it, and
  for each spine cut and engine channel the nets that reach fixed pins on
  both sides. The count put the edge strips near their tracks, but the
  global routes of the trial carried them with little overflow and found
  the middle strip the busiest, because the recognizers' logic is placed
  about the die's middle and its wires to the west strip use strip 2. The
  heights were therefore set from the router's overflow by region
  (``scripts/congestion_regions.py``), with the count as the first
  estimate (run B3T).
* The spine takes what the strips, bank and engine leave. At 221 um (the
  engine at 64% of its core) the spine's vertical routes overflowed by
  2,651 tracks, at 285 um 31 tracks over the reserves were left, and at
  295 um none, so the engine core is filled to 68.25%. At 650 um the
  engine's own routes overflowed by one track.
* The west and east strips are 95 um, the narrowest that holds a spare
  group between the die-edge keep-out and the macro clearance. At 70 and
  60 um the spine gained 80 um but logic in those strips lay more than
  200 um from any place for a group.
* Four engines of 450 um and three channels of 39.6 um fill 1918.8 um of
  the 1923.04 um core height.

The pins keep release 1.0's edges, layers and order along each edge. The
spans are listed below.

=======  =====  =============================  ==============================
Edge     Pins   Span (um)                      Over
=======  =====  =============================  ==============================
west     129    25.4 to 1908.5, 14.6 apart     west strip
east     51     486.2 to 1447.7, 18.9 apart    east strip
north    122    1325.5 to 1809.4, 4.0 apart    bank's north strip and spine
south    28     1566.1 to 1781.8, 8.0 apart    spine
=======  =====  =============================  ==============================

The north and south groups end 10 um short of the engine column, so that
no pin lies over a partition. The engine's pin groups keep their edges and
order, with the spans of release 1.0 scaled to the 450 um west edge.

16.6 Trial and exit
-------------------

The trial builds both levels at the first outline with scan flops, spares,
clock gates, OCV and uncertainty in, and its exit is the following.

* No global-route overflow in any region at the released routing reserves.
* Placed setup slack at ss of at least +0.45 ns in every path class at
  both levels (``make classes-b3``, ``make check-classes-b3``). The classes
  are the grade's, with the reset ports added at the top.
* The record lists utilization by the measure of section 7.1 and by
  region, overflow by region, slack by class and the picture.

The trial then goes through the tree and detailed routing, and the die is
fixed from that routed result at the smallest 4:3 outline at or under
5.00 mm2 that routes and times. The trial at 2582 x 1936 um routed with no
router violation, so the die is fixed there (run B3T).

16.7 Clock tree
---------------

The bank's clock gates stand at the centre of their loads before the tree
is built (the grade's gates stage). The tree builder then drove the table,
recognizer and edge gates over up to 1 mm of wire, with 190 to 230 ps of
slew at their clock pins at tt. A stage between the tree and global
routing (``flow/trg_top_b3/clock_pins.tcl``) puts a buffer halfway along
each wire whose placed estimate is over 120 ps, so that the routed tree is
balanced with it. The routed tree is evened out with each round judged by
skew. The repair stage on the routed database then takes buffers off the
``axi_clk`` delay chain, which is set on global routes whose clk wires are
about 0.3 ns slower than the routed extraction, and puts delay buffers
ahead of each engine's clock pin by its gap to the top registers' mean
latency. The limits are those of section 8 at 108 MHz: insertion 6.8 ns
and skew 0.8 ns across both levels on both extractions, and clock-pin slew
at tt 150 ps with 135 ps as the aim.

16.8 Spares
-----------

Both levels take release 1.2's spare plan, with its mix, share, tie-off,
protection and coverage within 200 um (section 13), at places planned
from the third base's own trial layouts (``make spare-plan-b3``, which
writes ``flow/trg_engine_b3/spare_groups.txt`` and
``flow/trg_top_b3/spare_groups.txt``). The top's strips at the south and
north die edges are 30 to 34 um high and hold read-data registers and
strip words, so the top's groups keep 5 um from the die edge and 10 um,
the halo, from the macros, in place of 15 um and 15 um. The crossing of
two channels between four macros counts as a channel, in the plan and in
the check alike, since a group cannot stand there. On the second base no
such crossing exists, so its plans and checks are unchanged.

16.9 Checks and sign-off
------------------------

Every own check of the second base runs at both third-base levels (section
15.11), with the floorplan check holding the third base's outline rule of
section 16.3: a 4:3 die of at most 5.00 mm2, channels between engines of
at most 40 um, the pins on their edges and the north and south pins over
the spine and the bank's strips only, the layers, and utilization
reported. The macro reset check of section 3.2 runs on the top's hand-off
netlist. Both levels must give SIGNOFF PASS. The released bench, as
locked, is the bench of the release runs, and the mutant bars are 85% and
70% at both levels. ``tb/pending`` narrows the locked row ``*`` to rows
that name only ``trg_engine_b3`` or ``trg_top_b3``, each with its figure
and cause, and it is empty for the release run. If 5.00 mm2 cannot be met
after three different, well-founded attempts, the smallest outline that
closes is released with its own row, figure and cause. The result is
release 1.5.

17 ECO 3 (releases 1.3.1 and 1.4.1)
===================================

17.1 Change
-----------

ECO 3 makes releases 1.3 and 1.4 meet the reset rule of section 3.2. In
their RTL ``rst_n`` clears ``table_strobe``, ``table_write`` and
``table_window`` in ``trg_regs`` and ``recognizer_enable`` in
``trg_arm_matrix`` asynchronously, and these four registers drive port 0
of the macros and the enables of the table and recognizer clock gates
(design_review.rst section 8, case RP1). ECO 3 clears them on a ``clk``
edge of the synchronized reset instead, as the third base's reset patch
does, and changes nothing else: the registers keep their next-state
functions, and interface.rst section 4.2 and the minimum reset length of 16
``clk`` cycles hold unchanged. The RTL change is ``eco/eco3/rtl.patch``,
applied after the patches of the level's base.

17.2 Levels
-----------

=======================  =========  ============================  ================================
Level                    Release    Base layout                   Sources
=======================  =========  ============================  ================================
``trg_top_b2_eco3``      1.3.1      routed ``trg_top_b2_eco2``    ``rtl/`` with ECO 1's, ECO 2's
                                                                  and ECO 3's patches
``trg_top_g125_eco3``    1.4.1      routed ``trg_top_g125``       the grade's sources (section 15)
                                                                  with ECO 3's patch
=======================  =========  ============================  ================================

Both keep the module name ``trg_top``, the constraints, clocks and pins of
their base, and their base's partition (``trg_engine_b2`` and
``trg_engine_g125``), which ECO 3 does not touch. Each has its own sign-off
configuration with the locked limits of its name, which are its base's,
and a frozen table against its base's routed layout. Their make files are
``flow/eco3.mk`` and ``flow/eco3_checks.mk``.

17.3 Implementation
-------------------

The change is drawn from the base's spare cells with metal alone, by the
stage scripts of ``flow/eco3/`` with the settings of each level
(``flow/LEVEL/settings.tcl``). For each of the four flops:

* its ``RESET_B`` pin leaves the reset tree for the tie-high net of a
  spare group, which holds the clear off;
* its ``D`` pin takes the AND of its old next state and the synchronized
  reset net that fed its ``RESET_B``: a spare ``nand2`` and ``inv`` of one
  group within 150 um of the flop, the inverter driving the flop, or where
  no such pair is free a spare ``and3`` or ``and4`` with its extra inputs on
  the reset;
* the flop keeps its cell, place, clock and scan link.

No cell is added, removed, moved or resized, no clock net changes, and
only the nets whose pins change are routed again, on met1 to met4 in a
scratch layout in which every other net is held, as for ECO 2 (section
14.5). The tie cell of each group that gives a tie-high is listed as used,
with the gates, in ``flow/LEVEL/spares_used.txt``; at ``trg_top_b2_eco3``
that list holds ECO 2's spares too.

17.4 Checks and sign-off
------------------------

Each level runs the own checks of its base with its own layout, DEF and
netlists (``make own-checks-e3b``, ``own-checks-e3g``): floorplan, scan
chains against the base's chain report, routed slack, the spare check
with the used list, the mask comparison against the base's GDS, scan
shift, the four-state reset check with the flags watched, flat timing and
idle power. The macro reset check of section 3.2 must fail the base's
hand-off netlist with exactly the four registers as its sources and pass
the ECO's (``check-macro-reset-e3b``, ``check-macro-reset-e3g``), and must
fail the ECO's netlist with the table strobe's clear pin put back
(``e3b-checks-faults``, ``e3g-checks-faults``). Both levels must give
SIGNOFF PASS with the released benches of their bases, the clock-gate
bench included.
