.. ============================================================================
.. signoff_r9.rst: sign-off of release 1.1.1
.. ============================================================================

=====================================================
Run R9: sign-off of release 1.1.1
=====================================================

1 Run
=====

Commit b7e7aba, in the project folder so that the lock is compared, from an
empty build folder with 4 threads: ``make signoff SIGNOFF_FLAGS=--record``
(50 min 29 s). The run is run R8's with the testbench of run T3: every
bench run asserts its first reset by a falling edge after the clocks have
run, the four-state reset check reads every register word back, and
``signoff/pending`` is gone. The RTL, constraints, layout scripts and ECO
stage are those of release 1.1, and the routed DEFs of all three levels are
equal byte for byte to run R8's.
The verdict lines are in ``signoff_r9/``, and the recorded figures in
``signoff.csv`` (commit 30d26a6).

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all three levels
(52 locked files, none changed).

==============  =============  ======  ===============================
Level           Verdict        Checks  Mutants, all and control
==============  =============  ======  ===============================
trg_engine      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top         SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_eco1    SIGNOFF PASS   31      30 of 30, 20 of 20
==============  =============  ======  ===============================

The ECO top's mutation check now runs with every run of both benches
passing with no mutant on::

    PASS  mutants      2 of 2 items passed, 265 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release

The engine's survivor is the one of every run since R5, ``!disarm_request``
stuck at 0 in ``rtl/trg_engine_seq.v``, which the top cannot reach. The
gate simulations passed at every level (24 of 24), from three random starts
and from all ones on the synthesized and the final netlists.

Every own check passed on both tops: floorplan, scan chains, routed slack
(1.0 levels), scan shift through every chain, the four-state reset check
with its register reads (1099 words at their reset values on the RTL and
the netlist of both tops, and the flags known on the ECO top), flat timing
on both extractions, idle power and the IR sum. The ECO top's frozen check
found 0 changes to placement, pins, pin order and outline, and its goals
hold: 27 cells added (at most 27), 322 nets rerouted (at most 322), 0 cells
moved. ``scripts/eco_changes.py`` on this build's layouts gives the same
322 rerouted nets and 10 reordered ones (runs/eco1_e1.rst section 6).

3 Figures beside release 1.0
============================

Both tops of this run are listed below. The table is written by
``make figures-eco1`` (``scripts/eco1_figures.py``, generated output).

======================================  ===============================  ===============================
Figure                                  release 1.0                      ECO 1
======================================  ===============================  ===============================
sign-off command                        PASS, 30 passed                  PASS, 31 passed
setup WNS at ss, sign-off (ns)          +1.089                           +0.724
hold WNS at ff, sign-off (ns)           +0.111                           +0.111
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.160 / +0.327                  +0.160 / +0.327
flat hold WNS, worst (ns)               +0.111 / +0.110                  +0.111 / +0.110
flat clock insertion, ss (ns)           4.033 / 4.000                    4.033 / 4.000
flat clock skew, ss (ns)                0.472 / 0.367                    0.472 / 0.367
flat clock-pin slew, tt (ps)            114.4 / 108.5                    114.4 / 108.6
top clk register sinks                  3068                             3072
worst top side, func ss (ns)            4.218 / 4.140                    4.219 / 4.145
trigger group, late ss / early ff (ns)  4.057 / 0.418 (4.048 / 0.441)    4.050 / 0.418 (4.040 / 0.441)
trigger to STATUS[11:8], late ss (ns)   - / -                            3.605 / 3.549
idle power ratio                        7.53%                            7.56%
IR VPWR top + engine (%)                0.2066 + 0.0029 = 0.2095         0.2067 + 0.0029 = 0.2097
IR VGND top + engine (%)                0.2059 + 0.0015 = 0.2074         0.2060 + 0.0015 = 0.2075
scan chains, own flops 0 to 7           396 396 396 396 396 396 395 395  396 396 396 397 397 396 396 396
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off command's
(after the slash, or in parentheses). Against run R8, only the idle power
ratio moved (7.54% and 7.57% then), and the sign-off command's power and
bench time figures in ``signoff.csv``, by the 8 cycles that now come before
the first reset. The partition's figures are unchanged: setup +0.329 ns,
hold +0.087 ns, IR 0.0029% and 0.0015% at its worst position.

4 Not run
=========

The port budget tables and chain lengths of run R8 (``signoff_r8.rst``
sections 4 and 5) were not rewritten, because the layouts are unchanged;
the flat timing check that judges the budgets passed in this run.
