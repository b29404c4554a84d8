.. ============================================================================
.. bench_t2.rst: ECO 1 testbench on the patched sources
.. ============================================================================

=========================================
Run T2: ECO 1 testbench and its checks
=========================================

1 Testbench change
==================

ECO 1 adds STATUS[11:8], the TRIGGERED flag of each engine. The bench change
stands in ``eco/eco1/tb.patch`` (commit ff8294f) and is applied after
``eco/eco1/rtl.patch`` by ``make eco1-sources``. Its parts are listed below.

=============================  ==================================================================
Part                           Content
=============================  ==================================================================
cycle model                    TRIGGERED set by the edge after ``eng_trigger``, cleared by the
                               arming edge, kept by DISARM, ``axi_rst_n`` and reads. STATUS[8+k]
                               reads the flag or the trigger of the cycle. Every STATUS read of
                               every run is compared with it.
reading rules                  each STATUS read is judged against the trigger history of the
                               model's candidates: no engine armed with TRIGGERED high, and no
                               triggered engine shown disarmed, not pending and not TRIGGERED
triggered test                 every arming path, DISARM, four triggers in one cycle, a trigger
                               behind waiting reports, arm requests held behind pending reports,
                               ``rst_n`` and ``axi_rst_n`` alone, and reads placed in the arming
                               and in the trigger cycle of every engine
STATUS watch                   ``trg_status_tb`` binds ``trg_status_watch`` to ``trg_regs``. It
                               checks both rules on the read value, the flag against its set and
                               clear edges, and the order of trigger and arming, in every cycle.
=============================  ==================================================================

The sign-off command allows twelve runs, and release 1.0 has twelve. The
triggered test therefore runs after the reports test in one entry,
``+test=reports,triggered``, each from its own reset. The watch cannot run in
the sign-off command, because the command refuses a main bench that reaches
inside the design and its mutation check flattens ``trg_regs`` away. It runs
in ``make bench-eco1`` and ``make bench-sim-eco1``.

A read's sampling cycle is taken as known when the model accepts its data
for one execution cycle alone. The test sweeps the read against the arming
pin, and fails if no read of an engine lands in its arming or its trigger
cycle. Each engine got one read in each, for example::

    triggered: STATUS read sampled in cycle 8334, where engine 0 triggers: 0x00000d02
    triggered: STATUS read sampled in cycle 8354, where engines 0 and 1 arm: 0x00000c03

2 Results
=========

The results on commit 74606bf are listed below. The sign-off command's design,
bench and coverage checks and ``make bench-eco1`` were repeated on 09c99ef,
which changes comments only, with the same results.

======================================================  ==============================================
Check                                                   Result
======================================================  ==============================================
sign-off command, ``--only design``                     pass, 14 of 14 items
sign-off command, ``--only bench,coverage``             pass, 12 of 12 runs, lines 100% (487 of 487),
                                                        branches 96.4% (215 of 223)
``make bench-eco1``, Verilator with the watch           12 of 12 runs pass
``make bench-sim-eco1``, the simulator with the watch   12 of 12 runs pass
``make bench-eco1-faults``                              all 3 wrong variants fail on both benches
                                                        (``tests/cases/eco1/README.rst``)
sign-off command, ``--only mutants``                    error before any mutant, see section 3
======================================================  ==============================================

3 Mutation check
================

With no mutant on, the clock-gate bench's run ``+test=resets
+start=subsystem +verilator+rand+reset+2 +gates`` fails on the flattened
RTL::

    BENCH FAIL resets: cycle 104 (971.616 ns): cycle 104: trig_strobe 0 trig_engine 0
      trig_timestamp 0 arm_out 0000, model 1 0 86 0000

The released bench, built on the same flattened ECO RTL, fails at the same
cycle for Verilator seeds 1, 2 and 8, so the cause is not the bench change.
With the patched bench the run passes for seeds 3 to 6 and 9 to 11, fails
in the same way for 1, 2, 8 and 12, and fails on a range word for 7. With
``+keep_going`` at seed 1 the range words read their random start after the
power-up (``read 0x0104 gave 0x4eea7b11, expected 0x00000000``). This is the
random start from a reset held at time 0 of ``bench_t1.rst`` section 4:
engine 0 is armed on range 0, whose registers keep their random start when
the core reset sees no edge. The ECO's RTL changes the flattened design, and
seed 1, which the command uses, now draws such a start. Neither the run nor
the sign-off configuration was changed, because they are not part of the
bench patch.

To judge the bench, the mutation check was run on a copy of
``signoff/trg_top_eco1.toml`` without that one run, under ``build/`` and not
committed, with the default draw and those of ``--seed 2`` and ``--seed 3``.

=====  ===================  ===================  ==================================================
Draw   All                  Control              Mutants in the ECO's logic
=====  ===================  ===================  ==================================================
def.   30 of 30             20 of 20             none drawn
2      26 of 30             20 of 20             ``~arm_request`` bit 2 stuck at 0, caught by
                                                 ``test=reports,triggered``
3      26 of 30             18 of 20             none drawn
=====  ===================  ===================  ==================================================

Every survivor of draws 2 and 3 lies in release 1.0 logic, and none was
answered with a test here. They are listed below.

=====  ==========================================================================
Draw   Survivor
=====  ==========================================================================
2      bit 17 of LIMIT stuck at 1 in the zero compare of pair 1, engine 0
2      bit 44 of edge recognizer 2 stuck at 0
2      bit 2 of engine 3's copy of the events stuck at 0
2      counter clear of pair 5, engine 3, stuck at 0 for REACHED
3      ``xarm_arm`` of the arm matrix without reset
3      ``recognizer_active`` stuck at 1 in the sample valid of the capture
3      table write select of SRAM 3 stuck at 1
3      bit 26 of LIMIT inverted in the count compare of pair 7, engine 2
3      ``short_access`` of the register block without reset (control)
3      ``request_new`` inverted as the byte enable's load condition (control)
=====  ==========================================================================

Twelve one-bit changes of the ECO's logic were also run by hand through
every run of the main bench, ``test=reports,triggered`` first. Each was
caught by that run, nine of them by a reading rule and three by the model's
read compare. They are listed below.

==============================================  ========================================================
Change                                          First failure
==============================================  ========================================================
reset value of ``triggered`` bit 0 set          ``read to 0x0018 ... data 0x00000100``
reset of ``triggered`` removed                  ``read to 0x0018 ... data 0x00000f00``
set term bit 0 stuck at 0                       engine 0 disarmed, not pending, TRIGGERED low
clear term bit 1 stuck at 0                     engine 1 armed with TRIGGERED high
clear term bit 2 stuck at 1                     engine 2 disarmed, not pending, TRIGGERED low
hold term bit 3 stuck at 0                      engine 3 disarmed, not pending, TRIGGERED low
STATUS trigger term bit 3 stuck at 0            engine 3 disarmed, not pending, TRIGGERED low
STATUS trigger term bit 1 stuck at 0            engine 1 disarmed, not pending, TRIGGERED low
STATUS trigger term bit 0 stuck at 1            ``read to 0x0018 ... data 0x00000100``
STATUS flag term bit 2 stuck at 0               engine 2 disarmed, not pending, TRIGGERED low
``arm_request`` bit 2 stuck at 0                engine 2 armed with TRIGGERED high
``arm_request`` bit 3 stuck at 1                engine 3 disarmed, not pending, TRIGGERED low
==============================================  ========================================================

4 Not checked
=============

Gate-level simulation of the ECO netlist was not run, and neither was the
clock-gate bench outside the sign-off command. The watch is bound to the
hierarchical RTL only. The read placement relies on the register port's
fixed latency in zero-delay simulation.
