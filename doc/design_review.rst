.. ============================================================================
.. design_review.rst: design review findings and their fixes
.. ============================================================================

=============================
Eskolaite-TRG design review
=============================

1 Findings
==========

The architecture was reviewed against the requirements by working concrete
cases through it. Findings DR1 to DR9 were raised against the first plan,
and cases R1 to R6 against the revised plan. Every fix below is part of
specification.rst and interface.rst. Testbench runs are named by their
``+test`` plusarg, and layout runs by their record in runs/. The findings,
their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The gaps between macros were bare keep-out channels and the outer
       macro edges met the core edge, so no register could be placed within
       160 to 560 um of a read-data pin that may drive only 27.6 fF.
     - high
     - Placement strips face every read-data edge, all 64 read-data bits of
       each macro are registered at E3 beside the pins, and the AND across
       the bank moves to the E3 to E4 cycle.
     - runs/place_p1.rst and runs/route_r1.rst (net length and
       capacitance of every read-data net, placed and routed, E2 to E3
       slack at the slow corner)
   * - DR2
     - After reset no engine is armed, so the recognizer gate was closed and
       a table, range or edge write got no clock edge and was lost with an
       OKAY response.
     - high
     - SRAM ``clk0`` has its own gate, also enabled for a table access. The
       configuration registers are gated by their write strobes. A table
       access while an engine is armed is refused with SLVERR.
     - ``test=tables``, and the clock-gate bench (``+gates``) for every
       gate's enable
   * - DR3
     - Samples held by a closed gate kept their valid bits and were
       evaluated after a later re-arming, with a current timestamp. The edge
       recognizers compared against a stale sample.
     - high
     - Valid bits are on ungated clocks, and stages behind a closing gate
       load valid 0. The edge recognizers' previous sample is marked
       invalid.
     - ``test=rearm``
   * - DR4
     - A disarmed engine's stopped clock hid arm requests from the pins and
       from other engines, and the gate closed on the trigger edge with the
       trigger and arm outputs still high.
     - medium
     - The top enables each engine gate from its pending arm request one
       cycle ahead, register accesses, its armed state and 2 cycles after it
       disarms.
     - ``test=arm_paths``, and the clock-gate bench (``+gates``)
   * - DR5
     - Each register read opened a disarmed engine's gate for a few cycles,
       and a timer left running counted them.
     - medium
     - Counters and timers advance only while the engine is armed, and no
       function depends on a gate.
     - ``test=disarmed``
   * - DR6
     - A flag of another engine reached a branch one cycle late, and moving
       its register would put up to 1.8 mm of top-level wire into the
       critical loop.
     - high
     - Engines interact only through the arm matrix. The branch sources are
       the events, the engine's own flags and a constant, and the latency of
       each arming path is specified.
     - ``test=arm_paths`` (arming latency), ``test=flags`` (flag seen in the
       next cycle)
   * - DR7
     - A trigger on a counter or timer flag needs all 8 cycles, so the spare
       cycle that the first plan claimed for the SRAM read or the event
       crossing did not exist.
     - medium
     - The latency is specified as 7 cycles for event triggers and 8 for
       flag triggers. No stage can be added.
     - ``test=flags``, ``test=workload`` (``FIGURE latency_cycles`` at most
       8)
   * - DR8
     - An ``axi_rst_n`` during an access could change the configuration with
       no response, clear the request register inside the ``clk`` capture
       window, or raise a response after the reset ended.
     - medium
     - The request and handshake registers are reset on ``axi_clk`` edges. A
       request already taken completes with its response lost, and a
       completion with no outstanding request is discarded.
     - ``test=axi_reset``
   * - DR9
     - Utilization was measured without the macros, which disagreed with the
       sign-off measure (73% for the same outline), and the outline could
       not hold the placement strips of DR1.
     - medium
     - Utilization counts the cells of both levels plus the macros over the
       core. The derived core is 5.90 mm2 and the die 5.95 mm2, within
       6 mm2 while the cells stay below about 1.0 mm2.
     - runs/place_p1.rst (utilization), README
   * - R1
     - An inverted sample condition was true with no sample, so an engine
       triggered on NOT word event 5 in its first armed cycle, before any
       sample reached it, and again at any gap in ``samp_valid``.
     - high
     - For sample events the inversion is applied first and the result is
       ANDed with the eligible valid. Flags, arm events and the constant are
       not qualified.
     - ``test=rearm``
   * - R2
     - Arming cleared only the level. A ``REACHED`` flag from the previous run
       fired at once, and a ``BELOW`` flag stayed wrong after its bound was
       written while the engine was disarmed.
     - high
     - Arming resets and stops every counter and timer and loads every flag
       with its value for a zero count under the present limits and bounds.
     - ``test=disarmed``, ``test=flags``
   * - R3
     - With 6.0 ns of clock insertion, outputs timed from the ``clk`` pin
       miss the 4.6 ns report and 5.0 ns arm output delays by 0.84 and
       1.24 ns. Cascaded chips with different insertion delays can also
       break hold on the arm pins.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers, as the specification's limits define them. Chip
       integration gives the neighbours the same reference and aligns the
       clocks of cascaded chips (integration.rst).
     - sign-off timing check (port budgets, spread of port registers). The
       hold between chips lies outside the subsystem's sign-off.
   * - R4
     - Four engines triggering together, or engines re-arming and
       triggering every two cycles, produced more reports than the port can
       send. Reports were lost, and the timestamp of a delayed report was
       not defined.
     - high
     - Each engine has one pending report with its stored timestamp, served
       in round-robin order. An arm request is held while the engine's
       report is pending.
     - ``test=reports``
   * - R5
     - An asynchronous ``axi_rst_n`` inside the setup window of an
       ``axi_clk`` edge could clear some request registers and not others,
       and the ``clk`` domain then executed a write with a corrupted address
       or value.
     - medium
     - ``axi_rst_n`` passes through a two-stage synchronizer on ``axi_clk``,
       which clears the request registers and their sources. Only the ready
       and valid outputs are forced low at once.
     - ``test=axi_reset``. Zero-delay simulation cannot show the uneven
       reset, so that part rests on the synchronizer in the RTL.
   * - R6
     - The first sample that an engine evaluated after arming depended on
       whether another engine kept the recognizer pipeline running.
     - medium
     - The first eligible sample, and the first eligible edge event, are
       defined from the engine's own arm request, and older samples are
       masked in each engine.
     - ``test=arm_paths``

2 Findings of the closure runs
==============================

The closure runs after the first sign-off found the faults below in the
layout, the flow and the checks. Each is covered by a check that runs in
every whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Seen flat, the top's side of the partition's ports took up to
       5.998 ns against the 5.5 ns budget, at the register bus into two
       engines and the trigger out of all four. The top's layout timed the
       engines by views that state only their pin registers' setup, so its
       repair never saw the budget.
     - high
     - The top's layout reads a copy of the engine's slow view whose arcs
       carry the budget (specification.rst 9.1), and the engine's read-data
       and arm pins face the spine on its west edge.
     - flat timing by interface group at every position, on both
       extractions (runs B5 to B7, R6, R7)
   * - C2
     - The top's clock pins had 4.7 ps of margin to the 150 ps slew limit
       at tt, and every re-placed top broke it at the SRAM read-data
       strips: unrepeated gated trunks of 1.1 to 1.8 mm and leaf clusters
       up to 350 um long.
     - medium
     - The tree is built from clkbuf_8 and clkbuf_16 with a calibrated aim,
       leaf clusters stay within 100 um and 16 sinks, and an ECO stage
       sizes up the driver of any clock pin over 135 ps at tt.
     - the ECO stage's report and the sign-off clocks check (runs C1 to
       C3, R6, R7)
   * - C3
     - The tree builder resized the engines' clock gates down to sdlclkp_1
       or sdlclkp_2, which left the engine clock pins at 0.24 to 0.46 ns of
       slew at tt.
     - medium
     - The engines' clock gates keep the drive that the RTL gives them.
     - the ECO stage's clock-pin scan, which includes the engine and gate
       clock pins (runs B6, B7)
   * - C4
     - With ``trg_regs`` in the top's mutation draw, 11 of 12 runs failed
       with no mutant on: the flattened netlist wrote the ``ARM_SOURCE``
       byte-lane write as a part-select with a negative base, which
       Verilator reads as base 0.
     - low
     - The byte lanes are written with constant indices, proved equal to
       the frozen module (rtl_freeze.rst).
     - the top's mutation check with ``trg_regs`` drawn (runs M3 to M5,
       R7)
   * - C5
     - The flat clock skew (0.417 ns) was smaller than the top's own
       (0.598 ns). The flat check used the router's extraction, which is
       faster on the top's long clock trunks than the sign-off command's,
       and it left out the scan lockup latch and never counted the SRAM
       clock pins.
     - low
     - Every register clock pin counts at its own active edge, the SRAM
       pin count is checked, and the flat check also runs on the sign-off
       command's parasitics.
     - runs/clock_figures.rst (FT2, FT3), flat timing in ``make signoff``
   * - C6
     - Two mutants survived the top's draw. Each held an engine's clock gate
       open where the specification closes it (the ``!started`` term of
       the engine enable, and the test enable of one engine's gate), which
       no output shows but the idle power rests on.
     - low
     - A bench of its own taps every ``sdlclkp_2`` and ``sdlclkp_4`` cell
       and checks each enable against the rules of specification.rst
       section 10 in every cycle. It runs in the mutation check, which
       then catches 30 of 30 and 20 of 20. The sign-off command's bench
       check and a release do not run it, and cells of drive 1 are not
       tapped.
     - ``test=idle +gates`` and the other ``+gates`` runs of
       ``tb/trg_gate_tb.sv`` (run T1, R7)
   * - C7
     - In a two-state simulation from a random start with ``rst_n`` low
       from time 0, the global, range and edge registers keep their random
       values for some draws (seeds 7, 8 and 12 of 15), because their
       asynchronous reset sees no falling edge and their gated clocks stay
       stopped during reset. The clear is level-sensitive in silicon, so
       such a run judges the simulator's draw and not the design. In
       release 1.1 the draw of the sign-off command's clock-gate bench on
       the ECO top was such a start, so its mutation check could not run.
     - low
     - The testbench starts every run with both resets released and
       asserts the first reset by a falling edge after 8 ``clk`` cycles
       (4 ``axi_clk`` edges), when the synchronizers have settled. Reset
       lengths and every other reset case are unchanged. The reset held
       from time 0 is judged in the four-state reset check, which starts
       from X, holds both resets from time 0 at their minimum lengths and
       reads every register word back against its reset value.
     - Every run of both benches at seeds 1 to 30 on the released and the
       ECO sources (``make bench-seeds``, ``make bench-seeds-eco1``, run
       T3); the three runs that failed, at seeds 7, 8 and 12 in CI;
       ``make xcheck`` and ``make xcheck-eco1`` with their damaged copies
       (run T3, run R9). runs/bench_t1.rst section 4 keeps the figures
       measured before the fix.
   * - C8
     - The IR check fed every top strap along its whole length, so its
       figures (0.047% at the top, 0.004% in the partition) said nothing
       about the drop that the chip's grid would see.
     - low
     - Both levels are fed where the chip's grid connects: the top at both
       ends of each met5 strap, and each partition only where the top's
       met5 straps via down to its met4 straps, at each of its four
       positions (integration.rst section 6.2).
     - ``make power-sources`` and its fault demonstration, the sign-off IR
       check (runs IR1, IR2, R7)

3 Findings of ECO 1
===================

The plan of ECO 1 (specification.rst section 12) was worked through the
cases below before the stage was written. Each fix is part of the stage or
of the patches, and each is covered by a run of every whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Engine 1 triggers at edge e, where its ``armed`` falls and
       ``eng_trigger`` rises. A flag set from ``eng_trigger`` reads 1 at
       e+1 at the earliest, and ``report_pending[1]`` also first reads 1
       in cycle e+1, so a ``STATUS`` read in cycle e returns armed 0,
       pending 0 and ``TRIGGERED`` 0. With back-to-back polling about one
       trigger in 14 is read so. A clear taken from ``eng_armed`` would
       likewise land one edge after arming and read armed 1 with
       ``TRIGGERED`` 1.
     - high
     - ``STATUS[8+k]`` reads ``TRIGGERED[k] | eng_trigger[k]``, and the
       clear is taken from the arm request one edge ahead of ``armed``.
       The path from ``eng_trigger`` to the read data joins the trigger
       group of the partition budgets.
     - ``test=reports,triggered`` (reads in the cycle of a trigger and of
       an arming), the check of both reading rules at every ``STATUS`` read
       of every run, the every-cycle ``STATUS`` watch of ``make bench-eco1``
       (run T2), and flat budgets at all four positions on the ECO top
       (run R8)
   * - E2
     - The top's own chains hold 396 flops (chains 0 to 5) and 395
       (chains 6 and 7), and the scan check fails on a difference of more
       than one. Stitched into the nearest chain, the four flops beside the
       register file all join chain 7 (399 against 395), possibly inside
       its ``axi_clk`` section without a lockup latch. The shift check
       reads the chain lengths from the placement's chain report, so every
       lengthened chain fails it.
     - medium
     - The flops join chains 6 and 7 and two different chains of 0 to 5,
       inside ``clk`` sections. The ECO stage writes its own chain report,
       and the scan checks and shift run on the ECO netlist.
     - scan chain check and scan shift on the ECO top (runs E2, R8)
   * - E3
     - The released top is filled, so no site is free, and the only
       legalizer may shift any placed start cell to seat a new one. Sizing
       a start driver that takes a new load moves it or its neighbour.
     - medium
     - Every start instance is set firm and kept from repair first. Only
       new cells are sized, and each one takes the place of a run of fill
       of exactly its width near its logic.
     - the sign-off command's frozen check with the goal of 0 cells moved
       (runs E4, R8)

4 Findings of the second base
=============================

The second base (specification.rst section 13) raised the cases below in
its plan and its first builds. Each fix is part of the flow, the mix or the
checks. The runs are recorded in runs/b2_sb1.rst (runs SB1 and SB2) and
runs/signoff_r10.rst (run R10).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tied-off spare flops stopped the scan stitch ("cannot trace
       clock ... back to a port without inversion"). The scan check would
       have failed them three ways: ``SCE`` not driven from ``scan_en``,
       the clock not traced to a port, and a flop on no chain.
     - high
     - The stitch and the scan check leave every ``spare_*`` instance out
       by name and report the count. The spare check judges the unused
       spares alone, so that a spare used by an ECO can join a chain.
     - placement of both levels in CI, the scan check and scan shift on
       the second base, and the spare check failing on a damaged copy of
       a routed DEF (runs SB1, SB2, R10)
   * - S2
     - Flat timing stopped with "no clock at NAME" at the first spare
       clock pin (about 73 groups x 4 flops at the top and 80 in each
       engine copy). Flat timing, the budgets at the four positions and
       the clock figures were then lost.
     - high
     - ``FLAT_SPARES`` leaves the spares out of the sink groups, and flat
       timing checks that none of their clock pins has a clock.
     - flat timing on the second base in every mode and corner, with the
       budgets at all four positions and the clock figures, and a damaged
       run without ``FLAT_SPARES`` that stops (runs SB1, R10)
   * - S3
     - A first mix without AND2B, A21O, NOR4, AND4 and AND3 could not
       rebuild ECO 1. Thirteen of its 25 cells had no spare of their
       function, and each group had one OR2 against the eight needed. The
       change would have taken about 40 cells, all beside the register
       file, where the 200 um rule promised one group only.
     - high
     - The mix is taken from ECO 1's cells and the commonest fixes. At
       least four groups lie within 200 um of the register file. The ECO 1
       mapping counts the functions built from several spares.
     - the spare check's mix, coverage and register file items, and the
       ECO 1 mapping (``make eco1-spare-map``, 30 spares for 27 cells,
       run R10)
   * - S4
     - Every register of the engine sits behind the top's engine clock
       gate, so a spare flop in the engine has no ungated clock to take.
     - medium
     - A spare flop in the engine takes the engine's own tree and is held
       by its own enable. The mix carries two flops with enable and two
       MUX2 for the clear flops.
     - the spare check's mix item, integration.rst section 12
   * - S5
     - Coverage could not be met in the channels between the engines
       (37.68 um high and 750 um long). They hold taps and a few repair
       buffers between the halos, about 375 um from any group.
     - medium
     - Coverage is measured over the logic cells outside the channels and
       halos, with taps and fill left out.
     - the spare check's coverage item on both levels (320 top cells
       left out in halos and channels, run R10)

5 Findings of ECO 2
===================

The plan of ECO 2 (specification.rst section 14) raised the cases below.
Each fix is part of the RTL patch, the ECO stage or the sign-off
configuration of the ECO level, and each is covered by a check of the ECO
level.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A clear on which only a trigger at the same edge wins (set wins)
       erased triggers that software had not read. Engine 0, armed from
       ``arm_in``, triggers, and firmware reads ``STATUS`` bit 8 = 1 and
       writes 0x100. Meanwhile ``arm_in`` re-arms engine 0 and it triggers
       again. With the write handshake at edge H, the access starts at
       about H+5, the clear strobe registers at H+6 and the clear lands at
       H+7. A trigger registered by the engine at any edge from H+1 to
       H+5, or between the firmware's read and H, has set the flag by H+6
       and is cleared at H+7. The slave takes one access at a time, so no
       read sees it, and once its report is sent ``STATUS`` reads armed 0,
       pending 0 and ``TRIGGERED`` 0, the reading that ECO 1 removed.
     - high
     - ``SEEN[k]`` marks a flag that a ``STATUS`` read has returned, and a
       write clears only such a flag. A new trigger, an arming or a clear
       drops ``SEEN[k]``, and a trigger at the clear edge itself is kept.
       The change takes eight flops instead of four, one for each of the
       top's chains.
     - ``test=acknowledge`` (re-arming from ``arm_in`` and a trigger in
       each cycle between the read and the clear edge, and a clear of a
       flag that no read has returned), the every-cycle watch that an
       unread trigger is never cleared, and the wrong variant
       ``clear_without_seen``, which both benches fail (run T4; the
       sign-off command's bench and mutation checks in run R11)
   * - M2
     - Holding li1 in the frozen table could not pass. The router puts an
       mcon on the li1 output pin of each used spare, and the mcon's
       shapes reach from li1 to met1, so the used outputs and the pins of
       rerouted neighbours would show new li1 shapes.
     - high
     - The frozen layers are via4 and met5 only. li1 is shown unchanged by
       the layer-by-layer comparison of the ECO's GDS with the second
       base's.
     - the frozen check of the ECO level's sign-off run, and its mask list
       (run R11)
   * - M3
     - Joining a scan chain needs a pin move that the plan forbade. When a
       used flop F joins chain 3 between flops A and B, the scan input of
       B must move from A's output to F's (or, at the end of the chain,
       the ``scan_out`` connection).
     - medium
     - One scan input of a start cell, or one ``scan_out`` connection,
       moves for each joined chain, eight in all, and the change list
       names each of them.
     - the ECO change list, the scan check, and scan shift through every
       chain at its new length (run R11)

6 Findings of the speed grade
=============================

The plan of the 125 MHz speed grade (specification.rst section 15) raised
the cases below. Each fix is part of the exit of the timing work, the
pending list, the grade's RTL patch, its released bench, its clock tree or
the floorplan check, and each is covered by a check of the grade levels.
Cases G7 to G12 were raised after run R12 against its records, the
grade's flow files and the sign-off command's rules on benches and the
lock. The timing runs are recorded in runs/g125_timing.rst and
runs/g125_skew.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An exit from the timing work at a placed slack within about 5% of
       the period (-0.40 ns) would have led to a routed setup miss. On the
       released layouts' figures every class starts negative at 8.000 ns,
       with the engine loop at about -0.86 ns (+0.402 ns at 9.259 ns), the
       flat read-back at -1.04 ns, the second-base top at -0.47 ns and the
       ECO 2 decode into ``SEEN`` at -0.80 ns. At 108 MHz the clock tree
       and routing took 0.31 to 0.46 ns from the engine (+0.741 ns placed,
       +0.283 ns on the router's extraction, +0.429 ns at sign-off, runs
       P1, R1 and R2). A
       placed -0.40 ns would then route to about -0.8 ns, which driver
       sizing cannot recover on a loop that fans out to about 1,000 bits,
       and the exit gave no number to check.
     - high
     - The timing work ends at a placed setup slack of at least +0.45 ns
       at ss in every class at both levels.
     - the slack-by-class tables of the first trial and of each placement
       attempt (runs GT1 and GA1 onwards)
   * - G2
     - The locked pending row ``*`` has two readings. Read as a key
       without a colon, it is a project-only key that licenses no sign-off
       item, and CI would fail on every commit of the early steps. Read as
       a glob over the whole key, it also licenses misses at the six
       released levels. The sign-off command's lock check accepted the
       project rows ``trg_top_g125:slack`` and ``flat_timing_g125`` under
       the row, and also ``trg_top:slack`` (run LK1), so it takes the row
       as a glob over every level.
     - high
     - The project's rows name only the two grade levels, and the list is
       empty for the release run. ``tb/pending`` is the only list, since
       the command refuses a project with both ``tb/pending`` and
       ``signoff/pending``.
     - the lock check in the project folder (run LK1), and the release
       runs at both grade levels (runs V6 to V9; the list was empty for
       V8 and V9)
   * - G3
     - A longer engine read-back would freeze ``eng_rvalid`` behind the
       engine gate. The gate's access window passes engine edges s+2 to
       s+4, which fits the released read-back, with the input register at
       s+2 and ``eng_rvalid`` rising at s+3 and falling at s+4. With one
       more stage ``eng_rvalid`` rises at s+4 and must fall at s+5, which
       the gate of a disarmed engine does not pass. It then stays 1, and
       the next read of that engine returns the previous word, so the
       function would depend on a gate.
     - high
     - The register bus keeps its released edges, ``eng_rvalid`` at n+2
       among them. Read paths are cured by decoding earlier into
       registered selects.
     - the locked bench's register reads of disarmed engines and the
       clock-gate bench at 8.0 ns (``make bench-g125``, and the sign-off
       command's bench at both grade levels, run R12)
   * - G4
     - The locked ECO 2 watch is bound to the register bus's edges of
       release 1.3 (``start``, ``short_access``, the clear strobe and
       ``SEEN``). Suppose the ``STATUS`` data register moved one edge
       later to cure the decode path. With ``SEEN`` left on
       ``short_access``, a read that returns a trigger of the next cycle
       leaves ``SEEN`` at 0. The firmware's clear is then ignored and the
       same trigger handled twice, and the watch, which follows the RTL,
       does not see it. With ``SEEN`` moved along with the data, the watch
       fails a correct design.
     - medium
     - Access start, short access, the clear strobe and ``SEEN`` keep
       their edges of release 1.3, and the ``STATUS`` word is decoded into
       a register when the request is taken.
     - the ECO 2 watch and ``test=acknowledge`` on the grade's RTL at
       8.0 ns (``make bench-g125``)
   * - G5
     - A test for a surviving mutant in an extra bench counts for the
       mutation check but not at a release. A mutant of the grade's patch
       that only the extra bench catches is therefore a survivor in the
       release run.
     - medium
     - None to the bench, which stays locked so that the grade is judged
       by the released bench unchanged. The release run judges the locked
       bench alone, and a survivor that only the extra bench catches is
       listed as such.
     - the mutation check at both grade levels (run R12) and the draws of
       the release runs (runs V6 and V7; V7 misses the release bar by one
       mutant, runs/release_1_4.rst). Closed by case G7: the grade's
       released bench carries the grade bench's cases, and the release
       runs V8 and V9 judge it.
   * - G6
     - The floorplan check's utilization band left no room for upsizing.
       The check holds utilization within 2 points of 55%, and the second
       base is at 55.75%. Inside the fixed outline, about 74,000 um2 more
       of cells (9.5% of the four engines) would fail it, and upsizing and
       duplication for 125 MHz could take that much.
     - risk
     - The floorplan check reports the grade's utilization and holds it
       at 60% at most, which keeps room for routing in the engine column.
     - the floorplan check at the grade levels (run R12: 57.38%)
   * - G7
     - The released bench could not see three mutants of the grade's
       patch. Release run V7 at ``trg_top_g125`` caught 25 of 30 with the
       released bench against 26. The survivors (one level's term of a
       pair's counter action, the counter's hold-at-full term and one
       nibble term of a range compare) lie in the grade's patch, and only
       the grade bench, which a release does not count, caught them.
       Neither the design nor the draw may change for a mutant, so the
       fix of G5 could not meet the bar.
     - high
     - The grade levels' released bench is the locked bench with the
       additive patch ``grade/g125/tb.patch``, applied last, which carries
       the grade bench's cases into five released runs. The locked bench
       still runs and passes at both grade levels. Releases 1.0 to 1.3
       keep their bench.
     - the release runs at both grade levels (runs V8 and V9), the
       additivity check with its damaged patches
       (``make check-bench-additive-g125-faults``), and the locked bench in
       CI (``make bench-g125``, ``bench-sim-g125``)
   * - G8
     - Balancing again with the same extraction rules repeats R12's miss.
       The route stage already evens out the top's tree on the router's
       extraction. The sign-off command reads the same rule files, but
       its extraction prices the long gated trunks up to 0.27 ns slower,
       so a tree rebuilt the same way reads about 0.66 ns on the router's
       parasitics and over 0.8 ns on the command's.
     - high
     - The trunks behind the bank gates were shortened at their cause
       (G9), so that the router's skew came to 0.532 ns, the limit less
       the measured gap. The flat check on both extractions stays the
       judge.
     - the sink tables and flat figures on both extractions (run SK1,
       runs/g125_skew.rst) and the flat check on both extractions in the
       release run (run R13)
   * - G9
     - A driver at the bank's centre leaves the long gated trunks in
       place. The SRAM ``clk0`` pins and read registers lie behind
       ``u_gate_table``, and the bank's gates stood in the spine with
       gated trunks of 1.1 to 1.8 mm below them. A driver near the bank's
       centre that feeds the gates keeps those trunks and adds a run out
       and back.
     - high
     - The table and recognizer gates are placed at the centre of their
       loads before the tree (``flow/trg_top_g125/gates.tcl``), so each is
       the branch point of what it clocks. The clock-gate enable class is
       judged again after the move.
     - the sink table by gate before and after, and the enable class at
       +4.519 ns placed and +0.999 ns routed (run SK1)
   * - G10
     - Locking a file that the patch creates breaks the lock or the
       build. The lock compares files at their project paths. A file that
       ``grade/g125/tb.patch`` creates exists only inside the patch, so
       locked at its path it would fail the lock check on every landing,
       and a project copy would stop the patch from applying.
     - medium
     - The patch creates ``tb/trg_tb_grade.svh`` and no copy is committed
       at that path (the additivity check refuses one). The patch is
       locked alone, as the ECO patches are. The files that it changes
       without creating them are the locked ``tb/trg_tb.sv`` and
       ``tb/bench.json``.
     - the lock check of run R13, made in the project folder, and the
       build of both grade levels from an empty folder in the same run
   * - G11
     - A skew that three attempts miss had no path to the release. The
       plan kept a thrice-missed skew in the pending list, while the
       release run asked for an empty list.
     - medium
     - The row of a target missed after three attempts stays at the
       release with its best figure and cause, every other row is gone,
       and the README states that 1.4 is not signed off on that target
       (specification.rst section 15.11). The skew met its limit in the
       first attempt (run SK1), so the list is empty.
     - the release runs (runs V8 and V9), the pending list at the release
       commit and the README
   * - G12
     - The release runs judge no view and no document. The grade's
       configurations rebuild no committed view, and the sign-off command
       reads no document, so a hand-off view or a README from an older
       layout would pass both release runs.
     - low
     - ``make handoff`` and its check judge the views on the release
       build, and the README takes its figures and commit from that
       build's ``make signoff`` and release runs.
     - the hand-off check on the release build (run R13) and the README's
       figures from R13, V8 and V9

7 Findings of the third base
============================

The plan of the third base (specification.rst section 16) raised the cases
below against the 5.00 mm2 outline's arithmetic. Each is covered by the
trial of run B3T and by the third base's own checks. The trial is recorded
in runs/b3_trial.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The bank's strips cannot carry the released bank's crossings. At
       5.00 mm2 the five strips share 257 um, about 52 um each against
       87.6 um, and the middle strip alone carries about 180 nets with the
       released ``trg_word``, which sends every read-data register to the
       spine.
     - high
     - ``base/b3/rtl.patch`` ANDs the match words and selects the port 0
       read-back per strip, combinationally between the existing
       registers, with ``keep`` on the strip words so that synthesis does
       not regroup them. The strip words are placed in their strips. The
       strip heights were first set from a count of nets against tracks
       and then from the router's overflow by region.
     - the table of nets against tracks and the overflow by region of run
       B3T, the patch's proof in CI (``make equiv-patch-b3`` and its
       faults), and the released bench with its mutants at ``trg_top_b3``
   * - C2
     - A 5.00 mm2 die cannot be at the specification's 55% starting
       utilization. The second base's cells and the SRAMs come to
       3.278 mm2, which is 66.2% of the 4.95 mm2 core.
     - high
     - The outline rule of specification.rst section 7.1 is the base
       die's. The third base has its own rule (section 16.3): 4:3, at most
       5.00 mm2, fixed after the routed trial, with its utilization
       reported. The README says that the third base departs from 55% on
       purpose.
     - the floorplan check of ``trg_top_b3`` (aspect, die, utilization
       reported), the sign-off command's die goal, and the README
   * - C3
     - The spine and the north pins do not fit the outline's arithmetic.
       The spine came out at about 225 um, below the released 300 um
       floor, and the north pins at the released pitch span about 450 um,
       twice the spine, so about 30 of them would lie over an engine.
     - medium
     - The spine is set by its vertical routes. At 221 um it overflowed by
       2,651 tracks and at 295 um it fits, so the engine core is filled to
       68.25%, and the west and east strips are 95 um, the narrowest that
       holds a spare group. The north pins run from the engine column's
       edge less 10 um westward over the spine and the bank's north strip
       at 4.0 um, and the south pins lie over the spine.
     - the spine cuts of the track table, the overflow by region of run
       B3T, and the floorplan check's pin sides and spans

8 Findings of the reset patch
=============================

The case below was found against the released RTL after release 1.5. It
holds at every level of releases 1.0 to 1.5. The reset patch
(specification.rst sections 3.2 and 16.2) mends it at the third base, and
ECO 3 (specification.rst section 17) at the ECO 2 top and the speed
grade's top.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP1
     - ``rst_n`` falls during a table write so that the asynchronous clear
       of ``table_strobe``, ``table_write``, ``table_window`` and
       ``recognizer_enable`` reaches port 0 of the macro inside its setup
       or hold window at the write edge. ``addr0`` then switches towards
       the lookup address through other gates than ``web0`` and ``csb0``,
       so the macro can write the data into a word that software never
       addressed, and the table gate can give a runt pulse. The word keeps
       the wrong value after the reset, which leaves the tables alone.
     - high
     - The four registers are cleared on a ``clk`` edge of the
       synchronized reset: ``base/b3/rtl_reset.patch`` at the third base
       (release 1.5.1), and ECO 3 (``eco/eco3/rtl.patch``, spare cells)
       at ``trg_top_b2_eco3`` (release 1.3.1) and ``trg_top_g125_eco3``
       (release 1.4.1). Releases 1.0 to 1.2, which release 1.3.1
       supersedes, keep the hazard (README, open items).
     - ``make check-macro-reset-b3``, ``check-macro-reset-e3b`` and
       ``check-macro-reset-e3g`` on the hand-off netlists, the last two
       also failing the base netlists on the four registers; the damaged
       cases ``check-macro-reset-faults``, ``e3b-checks-faults`` and
       ``e3g-checks-faults``; the released benches with the clock-gate
       bench, whose reset rule lets an enable clear on the next ``clk``
       edge; runs R16 and R17
