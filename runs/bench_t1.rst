.. ============================================================================
.. bench_t1.rst: reset and clock-gate tests
.. ============================================================================

====================================
Run T1: reset and clock-gate tests
====================================

1 Reset cases
=============

The testbench was extended to cover each reset of interface.rst section 4
(commits 76e4d22 and 610121c). The top has two resets, ``rst_n`` and
``axi_rst_n``. The partition's ``rst_n`` is driven from the top's reset
synchronizer and cannot be asserted alone. The cases and the runs that
cover them are listed below, named by their plusargs in ``tb/bench.json``.

====  =============================================  ==============================================
Case  Requirement                                    Run and part
====  =============================================  ==============================================
1     ``rst_n`` alone in mid-traffic                 ``test=resets``: engines 1 and 2 evaluating
                                                     samples during register traffic, and the
                                                     random-traffic loop
1     ``axi_rst_n`` alone in mid-traffic             ``test=resets`` as above, ``test=axi_reset``
                                                     with engine 1 triggering on samples and
                                                     engine 3 re-arming through every port reset
2     a register write or read in the first          ``test=resets`` after every reset of its three
      ``axi_clk`` cycle after each reset             parts, ``test=axi_reset`` after every port
                                                     reset, and the power-up of the three
                                                     ``+start`` runs
2     samples in the first cycle after each reset    power-up: samples from R1, engine 0 armed by
                                                     the earliest writes must trigger on them;
                                                     ``test=resets``: engine 2 keeps counting
                                                     through ``axi_rst_n``
3     each reset at its minimum length, alone and    ``test=resets +start=subsystem``,
      together, from a random start                  ``test=axi_reset +start=port``,
                                                     ``test=random +seed=2 +start=both``, each
                                                     with ``+verilator+rand+reset+2``
4     a reset in every cycle of one transfer         ``test=resets``: ``rst_n``, alone and with
      between ``clk`` and ``axi_clk``                ``axi_rst_n``, over 34 cycles of one write and
                                                     one read of an engine register, and all three
                                                     kinds over 30 cycles of mixed targets;
                                                     ``test=axi_reset`` for ``axi_rst_n`` alone
====  =============================================  ==============================================

A power-up holds ``rst_n`` for 16 rising edges of ``clk`` and ``axi_rst_n``
for 16 of ``axi_clk``. With ``+start=port`` only the register port is
defined after the port reset, so the trigger outputs are judged only after
the following ``rst_n``, which then starts from the core's random state. In
``make bench-sim`` the same runs get the simulator's random two-state start
of ``trg_top``. Its seed 1 draws the ``clk`` domain's reset synchronizer
low, which resets the core at once, so seed 2 is used.

One fault of the bench was found. The first access after a reset took the
master's random valid delay of up to 3 ``axi_clk`` cycles, so its
acceptance could exceed the 4 cycles that are checked. It appeared as
``first access after a reset accepted after 5 axi_clk cycles`` once the
power-up had shifted the random sequence, and the access now starts
without delay.

2 Clock-gate bench
==================

The sign-off command's design check refuses a main bench that reaches
inside the design::

    fail bench/inside: 2 places where the bench reaches inside the design:
    tb/trg_gate_watch.sv:80 bind sky130_fd_sc_hd__sdlclkp_2, ...

Hierarchical names do not survive either, because the mutation check
reads the RTL flattened by Yosys (``\u_gate_engine0.drive4.u_cell``). The
gates are therefore checked by ``trg_gate_tb``, the configuration's
``[[extra_bench]]``, which wraps ``trg_tb`` and binds a tap to each
``sdlclkp`` cell. A tap finds its gate by the ``u_gate_<name>`` part of
its instance path. The rules are in specification.rst section 10.

RTL copies with single enable terms changed were run through the bench in
the simulator. The results are listed below.

====================================================  =================================================
Change                                                First failure
====================================================  =================================================
``!started`` stuck at 1 (all engine gates open)       ``clock gate engine0 enable 1, expected 0``
engine 0 gate's ``scan_en`` inverted                  ``clock gate engine0 test enable 1 with scan_en 0``
recognizer enable, table window, global update        closed-gate rule, cycle 23 of ``test=idle``
stuck at 1
``armed_delay`` or ``arm_next`` term removed          open-gate rule, ``test=arm_paths``
``DISARM`` terms removed                              open-gate rule, ``test=arm_paths``
``table_strobe`` term removed                         ``table open for 1 cycles in a row``
``access_window`` removed from the engine enable      ``engine0 open for 0 cycles in a row``
recognizer tail cut to 3 cycles                       open-gate rule, ``test=arm_paths``
recognizer tail cut to 4 cycles                       passes: cycle D+4 is left free
``access_delay`` term removed                         passes: two cycles of an access suffice
====================================================  =================================================

The gate bench does not run in three places. The sign-off command's bench
check runs only the main bench, a release counts only the main bench, and
the gate-level simulation turns the gate cells into logic, which leaves no
instance to tap. Drive 1 is not bound, because Verilator refuses a bind to
a cell that no model defines and the RTL uses drives 2 and 4.

3 Results
=========

Every run passes in ``make bench`` (Verilator) and ``make bench-sim`` (the
simulator), 12 of the main bench and 5 of the gate bench. They take about
19 s and 8 s in Verilator, against 16.6 s for the 12 runs before. The
sign-off command's bench check passes at both levels (``--only bench``: 16
of 16 items at the top, 15 of 15 at the engine), and its coverage check
passes at the top.

The top's mutation check (``--only mutants``) before and after is listed
below. The engine's was not run.

===============  ====================  ===================================================
Run, commit      All, control          Survivors
===============  ====================  ===================================================
R4, afe76f5      28 of 30, 20 of 20    ``!started`` stuck at 0; engine 0 gate's ``SCE``
                                       inverted
T1, 88481aa      29 of 30, 20 of 20    bit 2 of ``eng_arm_out & engine_sources`` stuck at
                                       0 (engine 2 re-arming itself), which the random
                                       run of seed 2 had caught before its power-up
                                       changed
T1, 610121c      30 of 30, 20 of 20    none
===============  ====================  ===================================================

Both gate survivors are caught by ``trg_gate_tb`` in ``test=idle,gates``.
The command notes that the main bench alone catches 93.3% of the "all"
draw, which is what binds at a release. Every new check was also run once
with its expectation inverted, in the simulator, and failed, for example::

    clock gate recognizer enable 0, expected 1: no engine armed or arming within the pipeline depth
    engine 1 gave no report while axi_rst_n was asserted
    the reset cut 14 and missed 20 of the transfers

4 Reset from time 0 in two-state simulation
===========================================

A random start passes only for some draws when ``rst_n`` is low from time
0. Runs repeated with ``+verilator+seed+1`` to ``+15`` gave the results
below. The sign-off command's bench uses seed 1, and ``make bench`` the
default draw, which both pass.

==================================================  =====================
Run                                                 Seeds that fail
==================================================  =====================
``test=idle`` (an existing run)                     7, 8, 12
``test=resets +start=subsystem``                    7, 8, 12
``test=random +seed=2 +start=both``                 7, 8, 12 (only these
                                                    were tried)
``test=axi_reset +start=port``                      none
==================================================  =====================

The failures are register words that still hold their random start, for
example ``read to 0x0118: response 0 data 0xd6241307, model allows
0/0x00000000``. When the ``clk`` domain's reset synchronizer starts low,
``core_rst_n`` never falls, so the asynchronous reset of the global, range
and edge registers sees no edge. Their gated clocks do not tick either,
unless a gate's enable happens to start high, because the enables are
themselves reset at the first edge. An RTL
copy whose three register-word gates are also open while ``started`` is
low passes the same seeds, which confirms the cause. In silicon the
asynchronous clear is level-sensitive, so this is a fault of the two-state
simulation and not of the RTL. It does make every random-start simulation
from a reset held at time 0 depend on the draw. The sign-off command's
gate-level simulation, which starts from random draws too, was not run
here. The ``+start=port`` run asserts ``rst_n`` after the clocks have run,
and passes every seed.

5 Unchecked
===========

The following was not checked or was left free.

* ``samp_valid`` at edges R1 to R5 after ``rst_n`` cannot reach a port: no
  engine can be armed before the first writes execute, near R20, so its
  rule is unchecked.
* Zero-delay simulation asserts each reset half a cycle from the clock
  edges only. An assertion inside a setup window is not simulated.
* The RTL holds the recognizer gate open for cycles D to D+4, one cycle
  more than its four stages need. A ``DISARM`` write opens a disarmed
  engine's gate for two cycles, and a write to the unused offset +0xC of a
  range recognizer opens its gate. The bench accepts these, as the
  specification does not rule them out, and found no RTL fault.
