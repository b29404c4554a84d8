.. ============================================================================
.. interface.rst: ports, registers and cycle timing
.. ============================================================================

=======================================
Eskolaite-TRG interface specification
=======================================

1 Overview
==========

This document gives everything that is seen at the ports and registers of
``trg_top`` and of the partition ``trg_engine``, in enough detail to write a
cycle-accurate model. Cycle numbers count rising edges of ``clk``. "Edge n"
is a rising edge of ``clk``, and "cycle n" is the time between edge n and
edge n+1. A value "registered at edge n" is visible at the register's output
in cycle n.

The engine count is 4 and the number of counter-timer pairs per engine is the
parameter ``NUM_PAIRS`` (4 to 14). Unless noted otherwise, a register bit that
is not listed reads 0 and ignores writes.

2 Top-level ports
=================

The top-level ports are listed below, grouped by interface.

======================  =====  ======  ===========  =============================================
Port                    Dir    Width   Clock        Function
======================  =====  ======  ===========  =============================================
``clk``                 in     1                    core clock, 108 MHz
``rst_n``               in     1       async        subsystem reset, active low
``axi_clk``             in     1                    register port clock, ``clk`` divided by 2
``axi_rst_n``           in     1       async        register port reset, active low
``samp_valid``          in     1       ``clk``      sample valid
``samp_data``           in     128     ``clk``      sample, one bit per channel
``trig_strobe``         out    1       ``clk``      one-cycle trigger report strobe
``trig_engine``         out    2       ``clk``      engine that triggered
``trig_timestamp``      out    48      ``clk``      timestamp of the report
``arm_in``              in     4       ``clk``      arm pins from other chips
``arm_out``             out    4       ``clk``      engine arm outputs
``s_axi_awvalid``       in     1       ``axi_clk``  write address valid
``s_axi_awready``       out    1       ``axi_clk``  write address ready
``s_axi_awaddr``        in     16      ``axi_clk``  write byte address
``s_axi_awprot``        in     3       ``axi_clk``  ignored
``s_axi_wvalid``        in     1       ``axi_clk``  write data valid
``s_axi_wready``        out    1       ``axi_clk``  write data ready
``s_axi_wdata``         in     32      ``axi_clk``  write data
``s_axi_wstrb``         in     4       ``axi_clk``  byte strobes (tables only)
``s_axi_bvalid``        out    1       ``axi_clk``  write response valid
``s_axi_bready``        in     1       ``axi_clk``  write response ready
``s_axi_bresp``         out    2       ``axi_clk``  OKAY (0) or SLVERR (2)
``s_axi_arvalid``       in     1       ``axi_clk``  read address valid
``s_axi_arready``       out    1       ``axi_clk``  read address ready
``s_axi_araddr``        in     16      ``axi_clk``  read byte address
``s_axi_arprot``        in     3       ``axi_clk``  ignored
``s_axi_rvalid``        out    1       ``axi_clk``  read data valid
``s_axi_rready``        in     1       ``axi_clk``  read data ready
``s_axi_rdata``         out    32      ``axi_clk``  read data
``s_axi_rresp``         out    2       ``axi_clk``  OKAY (0) or SLVERR (2)
``scan_en``             in     1       ``clk``      scan shift enable, 0 in function
``test_mode``           in     1       ``clk``      test mode, 0 in function
``scan_in``             in     8       ``clk``      scan chain inputs
``scan_out``            out    8       ``clk``      scan chain outputs
======================  =====  ======  ===========  =============================================

Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
``scan_out`` is 0 in the RTL; the chains are stitched in the layout.

3 Partition ports
=================

Every input of ``trg_engine`` is registered next to its pin, and every output
is driven straight from a register, so no combinational path crosses the
boundary.

======================  =====  ======  ===============================================
Port                    Dir    Width   Function
======================  =====  ======  ===============================================
``clk``                 in     1       engine clock, gated at the top
``rst_n``               in     1       synchronous reset from the top, active low
``scan_en``             in     1       scan shift enable
``test_mode``           in     1       test mode
``scan_in``             in     2       scan chain inputs
``scan_out``            out    2       scan chain outputs, 0 in the RTL
``evt_valid``           in     1       valid of the sample behind ``evt_events``
``evt_events``          in     48      events, already qualified by valid (section 6)
``reg_write``           in     1       register write strobe, one cycle
``reg_read``            in     1       register read strobe, one cycle
``reg_addr``            in     10      word address inside the engine
``reg_wdata``           in     32      write data
``xarm_arm``            in     1       arm request from the arm matrix
``xarm_disarm``         in     1       disarm request from the arm matrix
``eng_trigger``         out    1       trigger, one-cycle pulse
``eng_arm_out``         out    1       arm output, one-cycle pulse
``eng_armed``           out    1       armed state
``eng_rdata``           out    32      read data
``eng_rvalid``          out    1       read data valid, one cycle
======================  =====  ======  ===============================================

A read strobe at the engine's pins in cycle n gives ``eng_rvalid`` and
``eng_rdata`` in cycle n+2. A write strobe in cycle n changes the register at
edge n+2, so its effect on the engine's decisions starts in cycle n+2.

4 Clocks and resets
===================

4.1 Clocks
----------

``axi_clk`` is ``clk`` divided by 2, and its rising edges coincide with every
second rising edge of ``clk`` at the boundary. The two clocks are timed as one
synchronous system. There is no asynchronous clock.

4.2 Subsystem reset ``rst_n``
-----------------------------

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer in each clock domain. It clears both domains: every configuration
register reads 0 afterwards, every engine is disarmed at level 0, the report
unit holds no pending report, the ``TRIGGERED`` flags (release 1.1) are 0,
no flag is marked as read (``SEEN``, release 1.3) and the timestamp and
``TIME_HI`` are 0. The SRAM tables are not cleared. Because the assertion
clears both domains at once, an access in progress is abandoned without a
response. The minimum length is 16 ``clk`` cycles (8 ``axi_clk`` cycles)
with both clocks running.

While ``rst_n`` is low, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are 0, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, and
``trig_strobe`` and ``arm_out`` are 0.

Call the first rising edge of ``clk`` at which ``rst_n`` is seen high edge R1,
and the following ones R2, R3 and so on.

* The timestamp counter is 0 in cycles R1 and R2 and then increases by 1 in
  every cycle, so that it reads n-2 in cycle Rn (n of 2 or more).
* ``samp_valid`` is ignored at edges R1 to R5. It is taken from edge R6 on.

4.3 Register port reset ``axi_rst_n``
-------------------------------------

``axi_rst_n`` resets only the AXI4-Lite slave. The configuration, the tables,
the engines, the report unit, the ``TRIGGERED`` and ``SEEN`` flags and the
timestamp keep running and keep their values. ``axi_rst_n`` passes through a two-stage synchronizer on ``axi_clk``,
both when asserted and when released, and the synchronized reset clears the
slave's handshake and request registers at ``axi_clk`` edges only.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are forced to 0 as
soon as ``axi_rst_n`` is low, without waiting for a clock, and stay 0 until
the synchronized reset has been released. ``s_axi_bvalid`` and
``s_axi_rvalid`` are forced to 0 in the same way.

An access that has been handed to the ``clk`` domain before the synchronized
reset reaches the request registers is executed in full. Its response is
lost, and a completion that arrives with no outstanding request is discarded,
so no response appears after the reset. An access whose handshake had not
completed is not executed. An access whose handshake completed in the last
two ``axi_clk`` cycles before ``axi_rst_n`` fell may or may not be executed;
that order is free, but a write is executed whole or not at all. The minimum length of ``axi_rst_n`` is 16
``axi_clk`` cycles, which covers the longest access.

Note that a ``STATUS`` read executed in this way still marks the
``TRIGGERED`` bits that it returned as read (section 6.1), although the
master never receives them. A later ``STATUS`` write can then clear those
flags, so software should read ``STATUS`` again after ``axi_rst_n`` before it
writes any bit back.

4.4 First transfer after a reset
--------------------------------

A request that is presented with valid high in the first ``axi_clk`` cycle
after a reset ends (either reset, or both) is accepted within 4 ``axi_clk``
cycles and completes normally.

4.5 Reset cases and the runs that cover them
--------------------------------------------

The testbench covers each reset case by the runs listed below, named by
their plusargs in ``tb/bench.json`` (run T1 gives the details). Every run
starts with both resets released and asserts its first reset by a falling
edge after 8 ``clk`` cycles, once both clocks have run, so that a two-state
random start is reset whatever it draws (run T3). A reset held from time 0
is covered by the four-state reset check instead, in which an unknown start
takes the fall from X as an edge.

==========================================  ==============================================
Case                                        Run
==========================================  ==============================================
``rst_n`` alone in mid-traffic              ``test=resets``
``axi_rst_n`` alone in mid-traffic          ``test=resets``, ``test=axi_reset``
an access in the first cycle after each     ``test=resets``, ``test=axi_reset``, and the
reset ends                                  power-up of the ``+start`` runs
each reset at its minimum length, alone     ``test=resets +start=subsystem``,
and together, from a random start           ``test=axi_reset +start=port``,
                                            ``test=random +seed=2 +start=both``
a reset in each cycle of a transfer         ``test=resets`` (``rst_n`` alone and with
between ``clk`` and ``axi_clk``             ``axi_rst_n``), ``test=axi_reset``
                                            (``axi_rst_n`` alone)
``TRIGGERED`` through ``rst_n`` alone and   ``test=reports,triggered`` of release 1.1
``axi_rst_n`` alone                         (run T2)
both resets held from time 0 at their       the four-state reset check (``make xcheck``,
minimum lengths, from an unknown start      ``make xcheck-eco1``), which reads every
                                            register word back (run T3)
==========================================  ==============================================

5 Register port
===============

5.1 Transfers
-------------

The slave handles one access at a time and has no outstanding transaction
while a response waits. A request presented to an idle slave is accepted
within 2 ``axi_clk`` cycles.

* Write: ``s_axi_awready`` and ``s_axi_wready`` are raised together for one
  ``axi_clk`` cycle once both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high
  and the slave is idle.
* Read: ``s_axi_arready`` is raised for one cycle once ``s_axi_arvalid`` is
  high, the slave is idle, and no write is waiting. A write is waiting while
  ``s_axi_awvalid`` or ``s_axi_wvalid`` is high.
* The slave chooses at the ``axi_clk`` edge at which it raises a ready. If a
  write and a read are both waiting at that edge, the write is taken first,
  so the read returns the value after the write. A read whose
  ``s_axi_arready`` is already high is taken even if a write arrives in that
  cycle.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until the master takes the
  response. The slave takes the next request only after that.
* ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` keep the values of the
  last response while their valid is low, and are 0 after ``rst_n``. After
  ``axi_rst_n`` they may instead hold the values of the access whose response
  the reset cut off.

The address is a byte address. Bits [1:0] are ignored. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored. ``s_axi_wstrb`` is used as a byte mask for table
words; every other register is written whole.

The slave hands each access to the ``clk`` domain, where the register bus
executes it, and returns the response when the ``clk`` domain reports it
done. The response time is not fixed. A write to ``ARM_SOURCE`` or an engine
register takes effect at one ``clk`` edge after its handshake and no later
than the edge that raises its response, and a read returns the value of one
cycle in that span. Which edge is free. An access takes at most 12
``axi_clk`` cycles from its handshake to its response.

5.2 Responses
-------------

Every access gets OKAY, with one exception: a table read or table write
while any engine is armed, or while an arm request is being delivered to an
engine, is refused with SLVERR. A table access that meets an arm request may
be refused or executed. An executed access is done before the first sample
that the arming makes eligible (section 7.5) is looked up. A refused write
changes nothing and a refused read returns 0. Addresses that hold no
register read 0 and ignore writes with OKAY.

6 Register map
==============

The map below gives the address ranges of the register port.

=================  =================  ==========================================
Range              Block              Notes
=================  =================  ==========================================
0x0000 to 0x00FF   global             section 6.1
0x0100 to 0x017F   range recognizers  8 x 16 bytes, section 6.2
0x0200 to 0x027F   edge recognizers   4 x 32 bytes, section 6.3
0x4000 to 0x7FFF   word tables        8 macros x 512 words, section 6.4
0x8000 to 0xBFFF   engines            4 x 4 KB, section 7
=================  =================  ==========================================

6.1 Global registers
--------------------

The global registers are listed below. Each ``ARM_SOURCE`` register resets to
0.

===========  ==============  ====  ==========================================================
Offset       Name            Acc   Bits
===========  ==============  ====  ==========================================================
0x0000       ``ID``          RO    0x54524701
0x0004       ``PARAM``       RO    [3:0] ``NUM_PAIRS``, [7:4] number of engines (4)
0x0010       ``ARM``         WO    [k] 1 requests arming of engine k; reads 0
0x0014       ``DISARM``      WO    [k] 1 disarms engine k (section 7.4); reads 0
0x0018       ``STATUS``      RW1C  [3:0] engine armed, [7:4] report pending, [11:8]
                                   ``TRIGGERED`` (from release 1.1) for engine k, write 1
                                   to clear (from release 1.3)
0x0020+4k    ``ARM_SOURCE``  RW    engine k: [3:0] arm on ``arm_in[j]``, [7:4] arm on the
                                   arm output of engine j (its own included)
0x0040       ``TIME_LO``     RO    timestamp [31:0]; the read also copies [47:32] to TIME_HI
0x0044       ``TIME_HI``     RO    [15:0] timestamp [47:32] as copied by the last TIME_LO read
===========  ==============  ====  ==========================================================

``STATUS`` is RO in releases 1.0 to 1.2. From release 1.3 its bits [11:8]
are cleared by writing 1 as described below, and its other bits stay RO.

``STATUS[11:8]`` reads 0 in release 1.0. From release 1.1 bit 8+k is
``TRIGGERED[k] | eng_trigger[k]``, where ``TRIGGERED[k]`` is a flag of the
register bus on ``clk``. From release 1.3 software acknowledges a trigger by
writing 1 to its bit, and the write clears only a flag that a ``STATUS`` read
has returned. The register bus keeps a second flag ``SEEN[k]`` for this,
which cannot be read. ``SEEN[k]`` is 1 when the set ``TRIGGERED[k]`` has been
returned by a ``STATUS`` read since the flag was last set.

Each event of the two flags takes effect at one ``clk`` edge, as below.

* A trigger takes effect one edge after the edge at which ``eng_trigger[k]``
  rises, at the edge that registers it.
* An arming takes effect at edge A (section 7.4), whether the request came
  from an ``ARM`` write, ``arm_in`` or an engine.
* A ``STATUS`` read takes effect at the edge that registers its read data.
* A clear takes effect at the edge after a ``STATUS`` write with bit 8+k set
  has registered its clear strobe (the clear edge).

The events are listed below. ``SEEN[k]`` and the clear exist from release
1.3, and in releases 1.1 and 1.2 a ``STATUS`` write changes nothing.

========================================  =======================  ==========================
Event                                     ``TRIGGERED[k]``         ``SEEN[k]``
========================================  =======================  ==========================
``rst_n``                                 cleared                  cleared
trigger of engine k                       set                      cleared, unless the same
                                                                   edge registers a ``STATUS``
                                                                   read that returns bit
                                                                   8+k = 1
arming of engine k                        cleared                  cleared
``STATUS`` read that returns bit 8+k = 1  unchanged                set
clear of bit 8+k                          cleared if ``SEEN[k]``   cleared
                                          is 1 and no trigger
                                          takes effect at the
                                          same edge, else
                                          unchanged
``STATUS`` write with bit 8+k = 0         unchanged                unchanged
``DISARM`` write, ``axi_rst_n``           unchanged                unchanged
other reads                               unchanged                unchanged
========================================  =======================  ==========================

Where two events fall on one edge, a trigger wins over a clear, so a
trigger at the clear edge itself is kept. An arming and a clear at one edge
both clear, and an arming or a clear wins over a read for ``SEEN[k]``. A
trigger and the arming of the same engine never fall on one edge, because a
trigger disarms the engine and the arm matrix holds arm requests while
``eng_trigger`` is high or the report is pending (section 7.4). A read and a
clear never fall on one edge either, because the slave takes one access at
a time. The outcome of every pair is given in specification.rst section 14.2.

The clear of an arming is taken from the arm request that the arm matrix
delivers one edge ahead of edge A, so it takes effect at edge A itself.

A ``STATUS`` write is executed as ``ARM`` and ``DISARM`` writes are. At the
edge after the access starts, a clear strobe takes bits [11:8] of the write
data, and the flags that it names are cleared at the following edge as the
table above gives. The clear edge is the
seventh ``clk`` edge after the write handshake, before ``s_axi_bvalid``
rises, so a ``STATUS`` read issued after the write response reads a cleared
bit as 0 unless the engine has triggered since. The other bits of the write
are ignored, ``s_axi_wstrb`` is ignored as for every register outside the
tables, and the write is answered with OKAY.

An engine that is re-armed from ``arm_in`` or by an engine can trigger again
between a read and the clear that follows it. That trigger clears
``SEEN[k]``, so the clear keeps it and the next read returns it as 1.

The engine's armed state falls at the edge at which ``eng_trigger`` rises,
and the flag is set one edge later, so bit 8+k also reads ``eng_trigger[k]``
directly. A ``STATUS`` read therefore follows two rules in every cycle:

* An engine that has triggered, and has since been neither armed again nor
  cleared by a ``STATUS`` write, never reads armed 0, pending 0 and
  ``TRIGGERED`` 0.
* An engine never reads armed 1 with ``TRIGGERED`` 1.

From release 1.3 one more rule holds: after a trigger that no ``STATUS``
read has returned, no write clears the flag.

6.2 Range recognizers
---------------------

Range recognizer i (0 to 7) has three registers at 0x0100 + 16i, listed
below. Its event is 1 for a valid sample whose channel group value v
(channels 32g to 32g+31, channel 32g as bit 0) satisfies LOW <= v <= HIGH,
unsigned. A write is used for the samples captured from the second edge after
its response is raised, and may be used for samples captured from its
handshake on.

========  ===========  ====  ======================================
Offset    Name         Acc   Bits
========  ===========  ====  ======================================
+0x0      ``GROUP``    RW    [1:0] channel group g
+0x4      ``LOW``      RW    [31:0] lower bound
+0x8      ``HIGH``     RW    [31:0] upper bound
========  ===========  ====  ======================================

6.3 Edge recognizers
--------------------

Edge recognizer i (0 to 3) has eight registers at 0x0200 + 32i, listed
below. Word w covers channels 32w to 32w+31. The event is 1 for a valid
sample whose previous sample was also captured valid, when any channel with
its ``RISE`` bit set went from 0 to 1 or any channel with its ``FALL`` bit
set went from 1 to 0 between the two samples.

==============  ============  ====  ==============================
Offset          Name          Acc   Bits
==============  ============  ====  ==============================
+0x00 + 4w      ``RISE[w]``   RW    rising-edge mask, channels 32w+
+0x10 + 4w      ``FALL[w]``   RW    falling-edge mask, channels 32w+
==============  ============  ====  ==============================

6.4 Word tables
---------------

Slice s (0 to 15) looks at channels 8s to 8s+7, channel 8s as bit 0 of its
index. Macro m (0 to 7) holds slices 2m and 2m+1. The table word of macro m
at word address a (0 to 511) is at byte address 0x4000 + 0x800m + 4a.
Addresses 0 to 255 hold slice 2m indexed by its channels, and 256 to 511 hold
slice 2m+1 indexed by its channels plus 256. Bit p of each word belongs to
pattern p (0 to 31). Pattern p matches a valid sample when, for every slice,
the bit p of the word indexed by that slice's channels is 1. A slice that
does not care has bit p set in all its 256 words.

Table words are read and written only while every engine is disarmed
(section 5.2). After a table write the new contents are used by samples
captured after the next arming.

6.5 Events
----------

The 48 events of each sample are numbered as below.

========  ===========================  ========================
Index     Event                        Qualified by valid
========  ===========================  ========================
0 to 31   word pattern 0 to 31         yes
32 to 39  range recognizer 0 to 7      yes
40 to 43  edge recognizer 0 to 3       yes
44 to 47  ``arm_in[0]`` to ``[3]``     no
========  ===========================  ========================

An event qualified by valid is 0 for an invalid sample. ``arm_in[j]`` is
registered at the boundary, and its event in the cycle where it meets a
sample is the pin value at the edge on which that sample was captured.

7 Engine
========

7.1 Sequencer
-------------

An engine has 8 levels (0 to 7) with two branches each. While the engine is
armed it makes one decision per cycle. At level l it takes branch 0 if the
condition of branch 0 is true, else branch 1 if its condition is true, else
it stays at l with no action. A branch that is taken:

* moves the engine to its ``NEXT.LEVEL``,
* applies its action to every counter and timer,
* raises ``eng_trigger`` for one cycle if ``NEXT.TRIGGER`` is set, and
  disarms the engine,
* raises ``eng_arm_out`` for one cycle if ``NEXT.ARM_OUT`` is set.

7.2 Conditions
--------------

A branch's condition is its source, optionally inverted. The sources are
listed below.

===================================  =========================================
``COND.SOURCE``                      Source
===================================  =========================================
0 to 47                              event 0 to 47 (section 6.5)
48 + 4p + f (p < ``NUM_PAIRS``)      flag f of pair p (section 7.3)
127                                  constant 1
any other value                      constant 0
===================================  =========================================

For sources 0 to 43, which come from the sample, the condition is
``(event XOR INVERT) AND eligible``, where eligible is the sample's valid
bit and the eligibility rule of section 7.5. An inverted sample condition is
therefore false when there is no eligible sample. For every other source the
condition is ``source XOR INVERT``.

7.3 Counter-timer pairs
-----------------------

Pair p has a 40-bit counter and a 40-bit timer, each with a running state.
Both count modulo 2^40 and advance only while the engine is armed.

* The counter adds 1 in a cycle in which it runs, the sample is valid and
  eligible by the rule for events 0 to 43 (section 7.5), and the event
  selected by its ``EVENT`` register is 1. This holds for every event,
  ``arm_in`` events included. ``EVENT`` values 48 to 63 never count.
* The timer adds 1 in every cycle in which it runs.

The actions that a taken branch gives each counter and each timer are listed
below. Start and stop change the running state from the next cycle on, so
the count of the current cycle still follows the old state. Reset sets the
value to 0 at the edge that ends the cycle, in place of any count in that
cycle, and keeps the running state.

======  ==========
Code    Action
======  ==========
0       none
1       start
2       stop
3       reset
======  ==========

The four flags of pair p are listed below. Each flag is registered and is
computed from the value that its counter or timer holds after the current
cycle, so a branch sees every update through the previous cycle.

====  ==============  =====================================
f     Flag            True when
====  ==============  =====================================
0     ``REACHED``     counter >= ``LIMIT``
1     ``ABOVE``       timer > ``LOW``
2     ``BELOW``       timer < ``HIGH``
3     ``WITHIN``      ``ABOVE`` and ``BELOW``
====  ==============  =====================================

The flags are computed in every cycle, also while the engine is disarmed, so
a write to ``LIMIT``, ``LOW`` or ``HIGH`` changes them from the cycle after
the write takes effect. After reset ``LIMIT`` is 0, so ``REACHED`` reads 1.

7.4 Arming and disarming
------------------------

Engine k is armed by an arm request from the arm matrix. The sources of arm
requests are listed below, with the cycle R in which the arm matrix sees
the request.

==========================================  ======================================
Source                                      Request cycle R
==========================================  ======================================
``ARM`` write, bit k                        the cycle that begins at the sixth
                                            ``clk`` edge after the write handshake
``arm_in[j]``, ``ARM_SOURCE[k]`` bit j      the cycle that follows the edge at
                                            which the pin is seen high
engine j arm output, ``ARM_SOURCE[k]``      the cycle in which ``eng_arm_out`` of
bit 4+j                                     engine j is high
==========================================  ======================================

The arm matrix judges a request in cycle R by the engine's outputs in that
cycle, with one of three outcomes.

* Dropped, when ``eng_armed`` is high, or when an earlier request for the
  same engine was delivered from cycle R-1 or R-2 and so has not yet shown
  as armed. An
  engine that triggers at edge e is still armed in cycle e-1, so a request in
  that cycle is dropped.
* Held, when ``eng_trigger`` is high or the engine's report is pending
  (section 8). A report is pending from the cycle after ``eng_trigger`` up to
  and including the cycle in which its strobe is high. A held request is
  taken again as a new request in the cycle after that strobe.
* Dropped, when a ``DISARM`` write for the same engine is executed in cycle
  R. The write also cancels a held request.
* Delivered otherwise, as a one-cycle pulse on ``xarm_arm`` at the engine's
  pins in cycle R+1.

A pulse on ``xarm_arm`` at the engine's pins in cycle c arms a disarmed
engine at edge c+2, so a request in cycle R arms the engine at edge R+3
(edge A). At edge A the engine goes to level 0, every counter and timer is
set to 0 and stopped, and every flag is loaded with its value for a zero
count under the present limits and bounds (``REACHED`` = ``LIMIT`` is 0,
``ABOVE`` = 0, ``BELOW`` = ``HIGH`` is not 0, ``WITHIN`` = 0). Its first
decision is registered at edge A+1, so a trigger on constant 1 at level 0
raises ``eng_trigger`` in cycle A+1 and ``trig_strobe`` in cycle A+2. An
``xarm_arm`` pulse that reaches an armed engine is ignored.

A ``DISARM`` write with bit k set in cycle R, counted as for an ``ARM``
write, gives a pulse on ``xarm_disarm`` in cycle R+1, and the engine is
disarmed at edge R+3. At that edge nothing else changes: the decision of the
cycle is dropped, with no level change, action, count, trigger or arm
output. Disarm wins over an arm pulse in the same cycle. A trigger disarms
the engine at the edge that registers it. Running states are kept through a
trigger or disarm and cleared by the next arming.

A ``DISARM`` write acts only on a request of cycle R and on a held request.
A later request, such as one from an arm output after cycle R or from an
``arm_in`` pin that stays high, is judged as above and can arm the engine
again. To stop engines that arm themselves or each other, clear their
``ARM_SOURCE`` registers first and then write ``DISARM``.

Arming latencies, from the source to ``eng_trigger`` of a constant-1 branch,
are therefore:

=========================================  =======================
Source                                     Cycles
=========================================  =======================
``arm_in[j]`` high at edge a               ``eng_trigger`` in a+4
engine j ``eng_arm_out`` in cycle e        ``eng_trigger`` in e+4
=========================================  =======================

7.5 Samples that an engine evaluates
------------------------------------

An engine armed at edge A by a request in cycle R evaluates the sample
events of the samples captured at the boundary from edge R+2 on. Events of
older samples still in the pipeline are not eligible. Edge events (40 to 43)
are eligible from the sample captured at edge R+3 on, because the previous
sample of the first one may not have been captured. This holds whatever the
other engines do. A sample captured at edge E1 reaches the engine's decision
in cycle E1+4 and its ``eng_trigger`` in cycle E1+5.

7.6 Engine registers
--------------------

Engine k occupies 0x8000 + 0x1000k to 0x8FFF + 0x1000k. The offsets are
byte offsets; the engine sees bits [11:2] as ``reg_addr``. Branch b = 2l + r
is branch r of level l. Pair registers of p >= ``NUM_PAIRS`` read 0 and
ignore writes.

==================  ===================  ====  ================================================
Offset              Name                 Acc   Bits
==================  ===================  ====  ================================================
0x000 + 16b         ``COND``             RW    [6:0] SOURCE, [8] INVERT
0x004 + 16b         ``NEXT``             RW    [2:0] LEVEL, [4] TRIGGER, [5] ARM_OUT
0x008 + 16b         ``COUNTER_ACTION``   RW    [2p+1:2p] action for the counter of pair p
0x00C + 16b         ``TIMER_ACTION``     RW    [2p+1:2p] action for the timer of pair p
0x400 + 64p         ``EVENT``            RW    [5:0] event counted by the counter of pair p
0x404 + 64p         ``LIMIT_LO``         RW    counter limit [31:0]
0x408 + 64p         ``LIMIT_HI``         RW    [7:0] counter limit [39:32]
0x40C + 64p         ``LOW_LO``           RW    timer lower bound [31:0]
0x410 + 64p         ``LOW_HI``           RW    [7:0] timer lower bound [39:32]
0x414 + 64p         ``HIGH_LO``          RW    timer upper bound [31:0]
0x418 + 64p         ``HIGH_HI``          RW    [7:0] timer upper bound [39:32]
0x420 + 64p         ``COUNT_LO``         RO    counter [31:0]
0x424 + 64p         ``COUNT_HI``         RO    [7:0] counter [39:32]
0x428 + 64p         ``TIME_LO``          RO    timer [31:0]
0x42C + 64p         ``TIME_HI``          RO    [7:0] timer [39:32]
0x430 + 64p         ``PAIR_STATUS``      RO    [0] counter running, [1] timer running,
                                               [4+f] flag f (REACHED is bit 4)
0xF00               ``ENGINE_STATUS``    RO    [0] armed, [6:4] level
0xF04               ``ENGINE_PARAM``     RO    [3:0] ``NUM_PAIRS``
==================  ===================  ====  ================================================

A 40-bit value is read in two accesses. While the engine is disarmed its
counters and timers do not move, so the two halves agree. While it is armed
the order is free and the halves may come from different cycles.

A write to an engine register takes effect whether or not the engine is
armed or arming. A read of an engine that is arming returns either the value
before or the value after the arming edge; that order is free.

8 Trigger report
================

Each trigger of an engine produces exactly one report: ``trig_strobe`` high
for one cycle with ``trig_engine`` and ``trig_timestamp``. Without
contention the strobe is high in the cycle after ``eng_trigger``, and
``trig_timestamp`` equals the timestamp counter in the strobe's cycle.

Each engine has one pending report that stores the timestamp at its trigger.
When several reports wait, they are sent one per cycle in round-robin order:
a pointer starts at engine 0 after reset, the first waiting engine at or
after the pointer (in the order pointer, pointer+1, ... modulo 4) is sent, and
the pointer then moves to the engine after it. A report sent later than
its uncontended cycle keeps the timestamp of that uncontended cycle. An
engine cannot trigger again before its report has been sent (section 7.4),
so no report is lost.

``trig_engine`` and ``trig_timestamp`` keep the values of the last report
while ``trig_strobe`` is low, and are 0 after reset until the first report.

``arm_out[k]`` is high for one cycle, in the cycle after ``eng_arm_out`` of
engine k is high.

9 Latency and throughput
========================

Every valid sample is evaluated by every armed engine, one sample per cycle,
with no stall. A sample at the boundary in cycle n (captured at edge n+1)
gives a trigger strobe in cycle n+7 when the branch condition is one of its
events, and in cycle n+8 when the trigger waits for a counter or timer flag
that the sample's event updates. 8 cycles is the longest latency without
contention.
