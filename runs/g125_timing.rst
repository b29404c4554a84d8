.. ============================================================================
.. g125_timing.rst: speed grade runs GT1 and GA1 to GA4
.. ============================================================================

============================================
Runs GT1 and GA1 to GA4: timing at 8.000 ns
============================================

1 Runs
======

Every run builds both grade levels from the RTL with the second base's
stages and spare plan at 8.000 ns (``flow/g125.mk``), OCV, uncertainty,
scan flops and clock gates in, and reports setup slack at ss by path class
(``flow/classes.tcl`` with ``flow/trg_engine_g125/classes.txt`` and
``flow/trg_top_g125/classes.txt``). Placed tables time the placed database
with the placement's wire estimate and ideal clocks. Routed tables time the
final database with the router's extraction and the built tree. Flat timing
is ``make flat-timing-g125``. The runs are listed below.

=====  ===============  =======================================================  ======================================
Run    Commit           Change                                                   Outcome
=====  ===============  =======================================================  ======================================
GT1    df88a39          release 1.3's function, no grade patch                   engine flag precompute +0.374 placed,
                                                                                 read-back -0.073 routed; flat -0.073
GT1b   462c373          routed repair stage at the partition, 0.10 ns margins    engine +0.109 routed (from -0.072)
GS1    462c373          sign-off command on the GT1b layouts                     engine every check but record; top
                                                                                 antenna (14 nets at engine pins)
GS2    ae35539          partition port buffers locked at their pins              top antenna check passes
GA1    ae35539          grade patch of the top's units                           top classes +0.81 placed or better;
                                                                                 ports_in +0.097 routed
GA2    ae35539 and      grade patch of the partition added                       engine +0.58 placed or better; flat
                                                                                 skew 0.953 ns, setup -0.643 ns
       2a5fe4d's patch
GA3    71c4c8e          top tree built for balance alone                         flat skew 0.448 ns, setup -0.001 ns
GA4    2a5fe4d          routed repair of the top with a 0.15 ns setup margin     flat setup +0.128 ns, hold +0.113 ns,
                                                                                 skew 0.663 ns: every limit met
GS3    a7c37b5          sign-off command on the GA4 layouts                      see section 7
=====  ===============  =======================================================  ======================================

2 First trial (GT1)
===================

Release 1.3's function placed at 8.000 ns. The partition had 17,743 cells
and 156,876 um2 after synthesis (24,566 placed), the top 10,840 cells
besides its SRAMs, and utilization by the plan's measure was 56.01%
(55.33% without spares). Placed slack by class, with the routed figures of
GT1 and of GT1b (routed repair at the partition) beside it:

=====  ================  ========  ==========  ===========  =======================================================
Level  Class             Placed    Routed GT1  Routed GT1b  Worst placed path
=====  ================  ========  ==========  ===========  =======================================================
eng    level_loop        +0.528    +0.155      +0.160       u_seq.cond_source[39] -> u_seq.armed
eng    flag_precompute   +0.374    +0.030      +0.112       pair[6].u_pair.counter[1] -> pair[6].u_pair.flag_reached
eng    read_back         +0.506    -0.073      +0.106       reg_addr_q[8] -> eng_rdata[20]
eng    register_bus      +1.233    +0.711      +0.725       reg_addr_q -> pair limit registers
eng    inputs            +1.518    +0.978      +0.963       reg_wdata[15] -> reg_wdata_q[15]
eng    outputs           +0.832    +0.495      +0.494       eng_rdata[14] -> port eng_rdata[14]
top    read_back         +0.701    +0.263      +0.186       u_regs.address[3] -> u_regs.response_data[8]
top    range_compares    +0.779    +0.178      +0.062       u_capture.sample[37] -> u_range.recognizer[7].hit
top    seen_decode       +1.282    +0.924      +0.948       u_engine0/eng_trigger -> u_regs.seen[0]
top    sram_read         +2.345    +1.021      +0.902       macro dout1 -> u_word read_b
top    event_hub         +1.013    +0.129      +0.423       u_word read_a -> u_event_hub events
top    event_crossing    +2.267    +1.541      +2.319       u_event_hub events -> u_engine3/evt_events
top    register_bus      +0.873    +0.298      +0.372       u_regs.data[28] -> u_engine0/reg_wdata[28]
top    trigger_report    +0.740    +0.328      +0.191       u_engine3/eng_trigger -> u_report.trig_timestamp[0]
top    arming            +0.750    +0.219      +0.513       u_engine3/eng_armed -> u_arm_matrix.engine_window[3]
top    ports_in          +1.032    +0.452      +0.056       samp_data[56] -> u_capture.sample[56]
top    ports_out         +0.688    +0.210      +0.348       u_report.trig_timestamp[35] -> trig_timestamp[35]
top    clock_gates       +3.017    +1.742      +0.994       u_arm_matrix -> clock-gate GATE pins
=====  ================  ========  ==========  ===========  =======================================================

Only the flag precompute missed the +0.45 ns bar at placement, but routing
took 0.35 to 0.58 ns from the engine's classes and up to 0.88 ns from the
top's, so the read-back went negative. The flag path ran through the 40-bit
increment and a compare against LIMIT::

    pair[6].u_pair.counter[1]/Q -> counter + 1 (carry chain) -> >= limit -> flag_reached/D

The read-back decoded the word address from ``reg_addr_q`` through eleven
levels (inv, nand2, or2, or2, inv, a22o, a221oi, buf, nand4, or3, nand2b),
about 6.3 ns. Flat timing of GT1 failed on that path alone (-0.073 ns,
skew 0.411 ns, insertion 4.509 ns at ss); every budget held.

A routed repair stage at the partition (``flow/trg_engine_g125/eco.tcl``,
the router's repair on extracted parasitics with 0.10 ns margins) took the
engine from -0.072 to +0.109 ns in GT1b.

3 Sign-off trial (GS1, GS2)
===========================

The sign-off command on the GT1b layouts passed every check of the
partition but the record, which had no row yet (setup +0.251 ns, hold
+0.125 ns). The top failed its antenna check on 14 nets, all of them nets
into engine pins::

    _02938_ on met3 at u_engine2/reg_wdata[5] (ratio 1336.20, at most 400.00)
    net412  on met3 at u_engine3/xarm_disarm  (ratio 1249.21, at most 400.00)

The engine's input buffer ``input2106`` stood at 6.9 um from its pin after
placement and at 113.6 um after the tree stage, whose setup repair had
moved it. The met3 stub inside the partition (side area 130 um2 on a gate
of 0.159 um2) and the top's wire then broke the rule, which the top's own
antenna check does not see through the abstract. The partition's port
buffers are now locked where placement puts them, at their pins
(``flow/trg_engine_g125/ports.tcl``, 137 buffers of 141 ports), and the
top's antenna check passed in GS2.

4 Grade patch (GA1, GA2)
========================

The grade's patch (``grade/g125/rtl.patch``) holds only timing changes.
At the top: the read address decoded into registered selects at the edge
that loads the address, the 32-bit range compares split into nibble
results between their existing E2 and E3 registers, the edge OR split into
four words likewise, a copy of the valid qualifier for each event-hub copy,
the arm window and report arbitration from registered state. In the
partition: the word address decoded into registered selects at the input
register, so that the read mux is a flat AND-OR, a one-hot level with
one-hot group copies for the level-update loop, and flag candidates found
without the increment. The flag formulas were proved equal to the released
expressions for every 40-bit value, wrap and zero bounds included, by a SAT
proof during the work; that proof is not part of the flow. Synthesis gave
21,476 cells and 172,533 um2 for the partition (+10%), and 12,077 cells
for the top (+1,237, of them about 326 registers).

========  ================  =========  =========  =========  =========
Level     Class             GA1 place  GA1 route  GA2 place  GA2 route
========  ================  =========  =========  =========  =========
eng       level_loop        +0.528     +0.188     +0.647     +0.204
eng       flag_precompute   +0.374     +0.114     +0.577     +0.142
eng       read_back         +0.506     +0.120     +0.734     +0.128
eng       register_bus      +1.233     +0.710     +1.163     +0.859
eng       inputs            +1.518     +0.872     +0.668     +0.294
eng       outputs           +0.832     +0.428     +0.763     +0.352
top       read_back         +0.834     +0.347     +0.919     +0.109
top       range_compares    +0.850     +0.277     +0.865     +0.181
top       seen_decode       +1.615     +1.547     +1.535     +1.150
top       sram_read         +2.345     +1.233     +2.344     +1.071
top       event_hub         +1.175     +1.062     +1.200     +0.126
top       event_crossing    +2.696     +2.100     +2.763     +1.660
top       register_bus      +0.898     +0.347     +1.047     +0.128
top       trigger_report    +0.810     +0.567     +0.923     +0.193
top       arming            +0.906     +0.437     +1.023     +0.230
top       ports_in          +1.292     +0.097     +1.140     +0.799
top       ports_out         +0.813     +0.374     +0.797     -0.088
top       clock_gates       +4.276     +1.649     +4.478     +0.819
========  ================  =========  =========  =========  =========

GA1's partition was release 1.3's with the locked port buffers and the
routed repair. From GA2 on every class places above the +0.45 ns bar at
both levels (engine +0.577 ns, top +0.797 ns at the least), which ends the
placement work of finding G1. In GA1 the input port path ran through two
delay cells that hold repair had added for the 0 ns minimum input delay::

    samp_data[53] -> input5702 dlygate4sd3_1 1.318 -> hold11465 dlygate4sd3_1 1.256 -> sample[53]/D   +0.097

5 Clock tree at the top (GA2 to GA4)
====================================

Flat timing of GA2 failed: setup -0.643 ns at ss, hold -0.089 ns at ff,
skew 0.953 ns against 0.8 ns. The top's registers were clocked at 4.60 to
5.36 ns (mean 5.05 ns) and the engines' at 4.45 to 4.72 ns, so the flat
mean fell 0.5 ns before the top's own, and the trigger report outputs, on
registers clocked at 5.31 ns, missed their 4.6 ns budget::

    u_report.trig_timestamp[17]/CLK 5.309 -> output5847 dlygate4sd3_1 1.374 -> trig_timestamp[17] 8.222
    required 12.179 - 4.600 (reference u_event_hub.copy[0].valid at 4.417 + 8.000 - 0.3)   -0.643

The tree stage's log gave the cause: built with the data paths in view,
the tree was 15 levels deep with latencies of 2.92 to 4.62 ns, against 14
levels and 2.54 to 4.10 ns at the second base's top (run R11), and after
routing it had 1.23 ns of skew by the tree builder's own measure (0.67 ns
at the second base). The top sees the
engines only through their views, so in GA3 the tree was built for
balance alone (``cts_timing_driven 0``): skew 0.448 ns flat, insertion
4.450 ns. The last miss, -0.001 ns at an SRAM address pin behind a hold
buffer, came from the final extraction with fill, 0.12 ns below the route
stage's repair (+0.119 ns). GA4 repairs the routed top with a 0.15 ns
setup margin.

==========================  ========  ========  ========  =======
Flat at ss (hold at ff)     GT1       GA2       GA3       GA4
==========================  ========  ========  ========  =======
setup WNS (ns)              -0.073    -0.643    -0.001    +0.128
hold WNS (ns)               +0.105    -0.089    +0.115    +0.113
insertion (ns)              4.509     5.357     4.450     4.690
skew (ns)                   0.411     0.953     0.448     0.663
clock-pin slew at tt (ps)   115.1     116.0     n/a       113.2
==========================  ========  ========  ========  =======

GA4 placed and routed tables:

========  ================  =========  =========
Level     Class             GA4 place  GA4 route
========  ================  =========  =========
eng       level_loop        +0.647     +0.204
eng       flag_precompute   +0.577     +0.142
eng       read_back         +0.734     +0.128
eng       register_bus      +1.163     +0.859
eng       inputs            +0.668     +0.294
eng       outputs           +0.763     +0.352
top       read_back         +0.919     +0.698
top       range_compares    +0.865     +0.459
top       seen_decode       +1.535     +1.121
top       table_access      +1.149     +0.518
top       sram_read         +2.344     +1.138
top       event_hub         +1.200     +0.727
top       event_crossing    +2.763     +2.248
top       register_bus      +1.047     +0.718
top       trigger_report    +0.923     +0.208
top       arming            +1.023     +0.267
top       ports_in          +1.140     +0.452
top       ports_out         +0.797     +0.343
top       clock_gates       +4.478     +0.215
========  ================  =========  =========

The table-access class (the register file into the SRAMs' address and
write pins) was added in GA4 after GA3's last miss. In GA4 every own check
of the grade passed: floorplan (utilization 57.38%, 56.71% without
spares), scan chains and shift, routed slack, spare check, reset check with
the flags watched, SRAM read-data loads (512 nets, least margin 9.86 fF),
flat timing and idle power (7.53%).

6 Not done in these runs
========================

No placement or floorplan change beyond the port buffers was needed, so
the fences, pin order and strips are release 1.0's. The placed slack of
the top's classes moved by up to 0.3 ns between netlists that differ in a
few registers, and the routed figures by more; the tables are single
draws, not averages. The lock check's reading of the pending row ``*`` was
tried in run LK1 (rows ``trg_top_g125:slack``, ``flat_timing_g125`` and
``trg_top:slack`` each passed ``signoff lock``).

7 Sign-off trial (GS3)
======================

The sign-off command on the GA4 layouts (commit a7c37b5, the layouts of
commit 2a5fe4d) passed every check of both grade levels but the record,
which has no row yet, and the top's levels check, which reads the
partition's verdict and so failed with it. Its figures are listed below.

=======================  =================  =================
Figure                   trg_engine_g125    trg_top_g125
=======================  =================  =================
setup WNS, ss (ns)       +0.228             +0.121
hold WNS, ff (ns)        +0.128             +0.113
clock latency (ns)       1.404              4.417
clock skew (ns)          0.044              0.776
clock-pin slew (ps)      107.2              100.9
cells after synthesis    21,476             12,069
mutants, all / control   29 of 30, 20/20    27 of 30, 20/20
=======================  =================  =================

The mutation draws left four survivors. The partition's is
``pair[6].u_pair.timer[27]`` inverted in ``&timer``, the timer's wrap
term, which only a timer at all ones reaches (2^40 cycles). At the top:

* ``trg_engine_pair.v:110``, ``level[0]`` stuck at 0 in the one-hot
  select of a counter action (``u_engine2.pair[2]``),
* ``trg_engine_pair.v:164``, ``reached_hold && !counter_full`` stuck at 1,
  the counter's wrap term (``u_engine3.pair[1]``),
* ``trg_range.v:33``, bit 1 of ``left & ~right`` stuck at 0 in a nibble
  of a bound compare (``u_range.recognizer[4]``).

All three lie in the grade's patch. With the clock-gate bench's two
catches left out, the released bench alone caught 25 of the top's 30
(83.3%), below the 26 that a release run takes; the extra bench of the
grade (``grade/g125/tb/``) answers the survivors outside the release, as
finding G5 of the design review expects.
