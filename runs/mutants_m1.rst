.. ============================================================================
.. mutants_m1.rst: mutation check of both levels
.. ============================================================================

=======================================
Runs M1 and M2: mutation check
=======================================

1 Run M1
========

``signoff run --only mutants`` on both levels, on the working tree after
commit a236deb (testbench as first committed). The top failed before any
mutant was drawn: with no mutant on, the workload run did not pass on the
RTL as the check reads it (``read to 0x0018 ... data 0x00000001``, engines
1 to 3 never armed). The failing build passes in the simulator from the
same flattened netlist, and the RTL bench passes in Verilator and in the
simulator, so the failure is a race of the flattened design in Verilator.

The module behind it was found by keeping modules out of the mutants
(``[[mutants.keep]]``), one group at a time, with ``trg_engine`` kept as
well in every step after the first. The steps are listed below.

===================================================  ===============
Modules kept                                         No-mutant runs
===================================================  ===============
trg_engine                                           fail
every top-level module                               pass
capture, word, range, edge, hub, SRAM, clock gate    fail
arm matrix, report, regs, AXI, synchronizers         pass
arm matrix, report, clock gate                       fail
regs, AXI, synchronizers, clock gate                 pass
trg_regs alone                                       pass
AXI, synchronizers                                   fail
===================================================  ===============

``trg_regs`` drives the register words behind their RTL clock gates. The
top's configuration keeps it out of the mutants with that reason, and its
logic is still exercised by every run. Runs M3 to M5 (``mutants_m3.rst``) later
found the cause, which is not a race but Verilator's reading of one
part-select in the flattened netlist. With it kept, the top caught 25 of
30 mutants in the "all" draw (bar 26) and 20 of 20 in control; the engine's
own configuration caught 26 of 30 and 19 of 20.

2 Run M2
========

The testbench then tested every branch, pair and action code on all four
engines, single limit bits at arming, the first decision per branch and
kind of source, and arm requests around a DISARM (commit 0e2a7d1). The
engine caught 29 of 30 and 20 of 20, the top 28 of 30 and 20 of 20. The
survivors are listed below.

=======  ===================================================  ======================
Level    Survivor                                             Reading
=======  ===================================================  ======================
top      engine gate enable term ``!started`` stuck at 0      gate held open; no
                                                              functional effect
top      engine 0 gate's scan-enable pin inverted             gate held open in
                                                              function; no effect
engine   ``disarm_request`` stuck at 0 in a pair's arming     needs an arm and a
                                                              disarm pulse in one
                                                              cycle, which the top
                                                              never sends
=======  ===================================================  ======================
