.. ============================================================================
.. bench_t3.rst: reset stimulus and the reset held from time 0
.. ============================================================================

=================================================
Run T3: reset stimulus and reset from time 0
=================================================

1 Cause
=======

Before this run every bench run held ``rst_n`` low from time 0 (both resets
in the runs without ``+start``). In a two-state simulation from a random
start, a ``clk`` reset synchronizer that starts low never lets
``core_rst_n`` fall, so the asynchronous clear of the global, range and
edge registers sees no edge and their gated clocks stay stopped. Those
registers then keep their random start, and the run fails for that draw
alone (runs/bench_t1.rst section 4). In release 1.1 the sign-off command's
draw for the clock-gate run ``test=resets +start=subsystem +gates`` on the
flattened ECO 1 RTL was such a start, so its mutation check stopped before
the first mutant (run R8).

2 Change
========

The testbench now starts every run with both resets released. The first
reset falls after 8 ``clk`` cycles, which are 4 ``axi_clk`` edges and twice
what a two-stage synchronizer needs, so the asynchronous clears act on every
register whatever the start draws (commit 6e43203). The lengths stay at the
specified minimum (16 ``clk`` edges for ``rst_n``, 16 ``axi_clk`` edges for
``axi_rst_n``), and the resets alone, together, in mid-traffic and in each
cycle of a transfer are unchanged. Outputs are not judged before the first
reset has acted. ``eco/eco1/tb.patch`` was refreshed to apply without offset
or fuzz.

The reset held from time 0 is judged where it can be, in the four-state
reset check (``tb/xcheck_tb.sv``, commits 07a23b4 and 944e814). It starts
from X, holds both resets from time 0 at their minimum lengths, and after
the release reads every register word of interface.rst sections 6.1, 6.2,
6.3 and 7.6 over AXI4-Lite. Each must equal its reset value, and no control
output may be unknown. The word tables are SRAM, which no reset clears, and
are not read.

3 Results
=========

``make bench-seeds`` and ``make bench-seeds-eco1`` repeat every run of both
benches with ``+verilator+rand+reset+2`` at Verilator seeds 1 to 30. The
results are listed below. The old bench is that of commit 65347d5 under the
same script.

=====================  ==============  =============  ================
Bench, sources         Commit          Runs passed    Seeds that fail
=====================  ==============  =============  ================
old bench, released    65347d5         462 of 510     1 to 30 except
                                                      those below
new bench, released    e71a758         510 of 510     none
new bench, ECO 1       e71a758         510 of 510     none
=====================  ==============  =============  ================

The old bench failed in 48 runs, listed below by run, for example
``read to 0x0118: response 0 data 0xd6241307, model allows 0/0x00000000``.
Seeds 1 to 6 passed every run.

===================================================  ======  ===================
Old bench run                                        Passed  Failing seeds
===================================================  ======  ===================
``test=idle``                                        24/30   7 8 12 19 24 27
``test=arm_paths``                                   27/30   7 21 27
``test=flags``                                       24/30   7 8 12 19 24 27
``test=resets +start=subsystem``                     23/30   7 8 12 19 21 24 27
``test=random +seed=1``                              27/30   7 21 27
``test=random +seed=2 +start=both``                  23/30   7 8 12 19 21 24 27
``test=idle +gates``                                 27/30   19 21 22
``test=arm_paths +gates``                            26/30   19 21 22 30
``test=resets +start=subsystem +gates``              25/30   19 21 22 26 30
``test=random +seed=1 +gates``                       26/30   19 21 22 30
the seven other runs                                 30/30   none
===================================================  ======  ===================

The four-state reset check gives the same summary on the released RTL and
netlist and on the ECO 1 RTL and netlist::

    trg_top, 1100 reads of 1099 register words in 8734 axi_clk cycles, longest acceptance 4, longest response 6
    registers: PASS, every word of trg_top at its reset value
    xcheck: PASS, 12 outputs of trg_top known in 17484 cycles

A copy of the RTL in which LOW of range recognizer 5 has no reset
(``tests/cases/range_low_no_reset.patch``) passes the output check alone and
fails the reads, in ``make checks-faults`` and ``make eco1-checks-faults``::

    register 0x0154 range 5 LOW: read xxxxxxxx
    xcheck: 1 of 1100 reads failed, registers of trg_top differ from their reset values

The ECO copy without the reset of the ``TRIGGERED`` flags also fails the
reads (``register 0x0018 STATUS: read 00000x00``).

The other bench targets and the sign-off command's function checks on the
new bench are listed below. The sign-off command ran on commit 6c4bb0c,
with the netlists of a copy of run R8's build, and the ECO targets on
b7e7aba.

==============================================  ==============================================
Check                                           Result
==============================================  ==============================================
``make bench``, ``make bench-sim``              17 of 17 runs pass in each
``make bench-eco1``, ``make bench-sim-eco1``    12 of 12 runs pass in each
``make bench-eco1-faults``                      every wrong variant fails both benches
``make bench-seeds-ci``, ``-ci-eco1``           15 of 15 runs pass in each
sign-off, ``trg_engine``                        design, bench, coverage, gatesim pass;
                                                mutants 29 of 30, 20 of 20
sign-off, ``trg_top``                           design, bench, coverage, gatesim pass;
                                                mutants 30 of 30, 20 of 20
sign-off, ``trg_top_eco1``                      design, bench, coverage, gatesim (24 of 24)
                                                pass; mutants 30 of 30, 20 of 20, and the
                                                check failed only on the pending row, which
                                                nothing failed under
==============================================  ==============================================

The pending row was removed (commit fa1d0d3), and run R9 repeats the whole
sign-off without it.

4 Unchecked
===========

* The bench does not judge the 8 cycles before the first reset, in which
  the design runs from its random start with both resets released.
* The four-state check reads the words in one fixed order, back to back,
  so only the first read tests the first-transfer rule. Its reset values
  are written out by hand from interface.rst. ``NUM_PAIRS`` comes from
  ``rtl/trg_params.vh``, as in the RTL, so a wrong value there is not
  caught.
* The damaged copy removes a reset, which reads as X. A word that resets to
  a wrong known value is caught by the same comparison, but no committed
  case shows it.
* The engine alone (``-DXCHECK_ENGINE``) is checked for unknown outputs
  only, without reads.
