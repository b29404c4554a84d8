.. ============================================================================
.. signoff_r11.rst: sign-off of release 1.3 at all six levels
.. ============================================================================

=====================================================
Run R11: sign-off of release 1.3
=====================================================

1 Run
=====

Commit ac7ee87, in the project folder so that the lock is compared, from an
empty build folder with 4 threads: ``make signoff SIGNOFF_FLAGS=--record``
(103 min 18 s). The run builds and judges the 1.0 levels, the ECO 1 top, the
second base and the ECO 2 top (``trg_top_b2_eco2``) in that order. The
verdict lines are in ``signoff_r11/``, with the ECO 2 change list, mask
list, chain report and the spare check's table of spares left. The
recorded figures of the new level are in ``signoff.csv``; the rows of the
five older levels came out unchanged.

The routed DEFs and GDS files of ``trg_engine``, ``trg_top``,
``trg_top_eco1``, ``trg_engine_b2`` and ``trg_top_b2`` are equal byte for
byte to run R10's, so releases 1.0, 1.1 and 1.2 are as they were. The ECO 2
top's DEF equals the one of run X4 (``eco2_x1.rst``).

2 Verdicts
==========

The verdicts are listed below. The lock was compared at all six levels.

=================  =============  ======  ===============================
Level              Verdict        Checks  Mutants, all and control
=================  =============  ======  ===============================
trg_engine         SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top            SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_eco1       SIGNOFF PASS   31      30 of 30, 20 of 20
trg_engine_b2      SIGNOFF PASS   27      29 of 30, 20 of 20
trg_top_b2         SIGNOFF PASS   30      30 of 30, 20 of 20
trg_top_b2_eco2    SIGNOFF PASS   32      30 of 30, 20 of 20
=================  =============  ======  ===============================

At the ECO 2 top the frozen check, the goals of the change, the equivalence
with the synthesized patched RTL and the comparison of the committed list
of used spares with the built one are among the 32::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  frozen       8 of 8 items passed, 136 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  gatesim      24 of 24 items passed, 188 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS trg_top_b2_eco2: 32 passed; not applicable: faults, record

Its figures of the change are cells added, removed, moved and resized 0,
and 124 nets rerouted, which are exactly the 124 nets whose pins changed.
The frozen check held base layers, pins, pin order, outline and clock tree
(the eight used flops excepted as new sinks) and the layers via4 and met5.
Line coverage is 100% and branch coverage 96.5% on the patched bench.

Every own check passed at every level: floorplan, scan chains, routed
slack, scan shift through every chain, the four-state reset check with its
register reads and the flags watched, flat timing on both extractions,
idle power, the IR sums, the spare checks and the ECO 1 map. At the ECO 2
top the scan check counted the 8 used flops and compared every chain with
the stage's report and with the second base's lengths (+1 each), the reset
watch found ``triggered``, ``seen`` and ``clear`` known from the end of the
reset on, and flat timing found the 8 used flops' clock pins clocked and
the 604 unused ones not.

3 ECO 2 top beside the second base
==================================

Both tops of this run are listed below. The table is written by
``make figures-eco2`` (``scripts/eco1_figures.py``, generated output).

======================================  ===============================  ===============================
Figure                                  second base                      ECO 2
======================================  ===============================  ===============================
sign-off command                        PASS, 30 passed                  PASS, 32 passed
setup WNS at ss, sign-off (ns)          +0.787                           +0.463
hold WNS at ff, sign-off (ns)           +0.118                           +0.118
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.220 / +0.401
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.122 / +0.117
flat clock insertion, ss (ns)           4.357 / 4.489                    4.357 / 4.491
flat clock skew, ss (ns)                0.495 / 0.561                    0.490 / 0.561
flat clock-pin slew, tt (ps)            111.9 / 112.6                    124.0 / 129.1
top clk register sinks                  3073                             3081
worst top side, func ss (ns)            4.220 / 4.171                    4.191 / 4.141
trigger group, late ss / early ff (ns)  4.220 / 0.427 (4.171 / 0.425)    4.191 / 0.416 (4.141 / 0.414)
trigger to STATUS[11:8], late ss (ns)   3.688 / 3.656                    3.983 / 3.923
idle power ratio                        7.64%                            7.71%
IR VPWR top + engine (%)                0.2129 + 0.0041 = 0.2171         0.2136 + 0.0041 = 0.2177
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2049         0.2033 + 0.0017 = 0.2051
scan chains, own flops 0 to 7           397 397 396 396 396 396 396 396  398 398 397 397 397 397 397 397
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off
command's (after the slash, or in parentheses). The worst setup path of
the ECO top at sign-off (+0.463 ns) runs from ``u_regs.address[5]``
through the read strobe's decode to the SEEN flop of engine 1
(``spare_g44_sdfrtp0``); the flat worst stays on the second base's path
(+0.220 ns). The trigger to ``STATUS`` path is 0.3 ns longer, because the SEEN
logic loads the trigger's repeater trees, and stays inside the 5.5 ns
trigger group. The worst clock pin is ``u_regs.address[11]``, on a leaf
that took two used flops (129.1 ps at tt, under the 135 ps aimed at).

4 Change and masks
==================

The change list (``signoff_r11/eco2_changes.txt``) names the 60 used spares,
the four moved arm inputs of the flags' next-state gates (``_10659_`` to
``_10662_``, pin A1), the eight moved scan inputs, the taps, the clock
leaves and the 124 rerouted nets. The routed change held every other net
as fixed wiring and routed the 124 nets in 3 s, with no router marker on
them and no antenna violation, the antennas cured by metal bridges
alone. The layer-by-layer comparison of the GDS files
(``signoff_r11/eco2_masks.txt``) found these layers changed, with their
XOR areas in um2:

========  ========  ========  ========  ========  ========  ========  ========
mcon      met1      via       met2      via2      met3      via3      met4
========  ========  ========  ========  ========  ========  ========  ========
10.7      608.5     23.3      1,960.4   35.7      2,677.5   18.2      2,682.1
========  ========  ========  ========  ========  ========  ========  ========

li1, via4, met5, every pin and label layer and every base layer are
unchanged, and the 252,444 placements of the top cell are the second
base's. This is the mask list of the metal-only revision.

After the change the unused spares of each kind lie within 166 to 221 um
of every logic cell at the top, the buffers within 304 um
(``signoff_r11/eco2_spares_left.txt``), and 4,649 logic cells lost their
last complete group within 200 um, mostly round the register file, where
six groups were taken. That is what a next ECO has left; the coverage rule
stays a rule of ``trg_top_b2``.

5 Not run
=========

The port budget tables by position are in the flat reports of the build
(``build/flat_eco2_signoff/budgets.rst``) and were not copied here; the
flat check that judges them passed. The wrong RTL variants of the bench
(``make bench-eco2-faults``), the ECO 2 fault cases of the own checks
(``make eco2-checks-faults``) and the hand-off ran outside this run (runs
T4, CI and ``release_1_3.rst``).
