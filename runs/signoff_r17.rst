.. ============================================================================
.. signoff_r17.rst: ECO 3 on releases 1.3 and 1.4, and the third base again
.. ============================================================================

=============================================================================
Runs RE1, RE2 and R17: ECO 3 on releases 1.3 and 1.4, release 1.5.1 again
=============================================================================

1 Cause
=======

Releases 1.3 and 1.4 clear ``table_strobe``, ``table_write``,
``table_window`` and ``recognizer_enable`` by the asynchronous reset, as
release 1.5 did before its reset patch (``signoff_r16.rst`` section 1,
design review case RP1). The macro reset check fails both hand-off
netlists on these four registers and no other::

    u_arm_matrix.recognizer_enable$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_1 RESET_B on net8818, reaches u_word.macro[0].u_sram.u_macro/csb0[0]
    u_regs.table_strobe$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_2 RESET_B on net8827, reaches u_word.macro[0].u_sram.u_macro/csb0[0]
    u_regs.table_window$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_2 RESET_B on net8827, reaches u_gate_table.drive4.u_cell/GATE
    u_regs.table_write$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_1 RESET_B on net8839, reaches u_word.macro[0].u_sram.u_macro/web0[0]
    FAIL  trg_top_b2_eco2: 4 sources with an asynchronous control or not judged; 8 macros, 378 pins and gate enables, 2 clock gates, 116 registers in their cones

and the same four at ``trg_top_g125`` (``RESET_B`` on net4292, net4218,
net4263 and net4218).

The clock-gate bench of the specification now keeps the bank gates'
history through the cycle in which ``rst_n`` falls, so an enable that the
reset clears on the next ``clk`` edge passes it. The copy in ``tb/`` is
that bench, and ``tb/pending`` no longer holds the third-base top's rows.

2 ECO 3
=======

``eco/eco3/rtl.patch`` moves the four registers into ``always @(posedge
clk)`` blocks with a synchronous clear, as ``base/b3/rtl_reset.patch``
does; it applies after ECO 2's patch and after the grade's. The layout
change is drawn from spare cells on the routed tops by ``flow/eco3/eco.tcl``
(specification.rst section 17.3): each flop's ``RESET_B`` goes to the
tie-high of a spare group, and its ``D`` to a spare NAND2 and inverter of
the old next state and the reset net that fed its ``RESET_B``, or to a
spare AND3 where no such pair is free within 150 um.

The first stage run (RE1, working tree after commit 1506b32) gave each
flop the nearest free AND3 or AND4, with a NAND2 and inverter only where
none was within reach. At the grade's top the AND3 of
``recognizer_enable`` lay 131.9 um from the flop and drove that wire with
its drive-1 output, and the routed setup on the router's extraction fell
from +0.086 to -0.016 ns, on the path from ``u_engine2/eng_armed`` to that
flop (the AND3 alone 0.666 ns). A NAND2 with an inverter of drive 2 drives
the wire harder, so the stage now takes that pair first (RE2, commit
a055494): the same path has +0.260 ns, and the worst setup of each top is
its base's again. The runs are listed below, on the router's extraction.

===  =======  ==============  ===================  ===============  ===============  ===========
Run  Commit   Level           Gates                Setup / hold     Through ECO 3    Nets routed
===  =======  ==============  ===================  ===============  ===============  ===========
RE1  1506b32  top b2 ECO 3    3 AND3/AND4, 1 pair  +0.325 / +0.123  +0.593           16
RE1  1506b32  top g125 ECO 3  4 AND3/AND4          -0.016 / +0.113  -0.016           17
RE2  a055494  top b2 ECO 3    3 pairs, 1 AND3      +0.326 / +0.123  +0.353 / +0.528  18
RE2  a055494  top g125 ECO 3  4 pairs              +0.086 / +0.113  +0.260 / +0.485  21
===  =======  ==============  ===================  ===============  ===============  ===========

The bases had +0.330 / +0.123 ns (``trg_top_b2_eco2``) and +0.086 /
+0.113 ns (``trg_top_g125``). "Through ECO 3" is the worst setup / hold of
the paths through the used gates. Each route stage reported no violation
on the changed nets, and the final stage none in the spliced layout.

The spares that RE2 takes, with the groups' tie cells, are listed in
``flow/trg_top_b2_eco3/spares_used.txt`` (after ECO 2's) and
``flow/trg_top_g125_eco3/spares_used.txt``:

==========================  =========================================================
Level                       Spares
==========================  =========================================================
``trg_top_b2_eco3``         ``spare_g31``: two NAND2 and two inverters
                            (``table_strobe``, ``table_window``), the AND3
                            (``recognizer_enable``) and the tie cell;
                            ``spare_g42``: a NAND2, an inverter (``table_write``)
                            and the tie cell
``trg_top_g125_eco3``       ``spare_g40``: two NAND2, two inverters
                            (``table_strobe``, ``table_write``) and the tie
                            cell; ``spare_g31``: a NAND2, an inverter
                            (``table_window``) and the tie cell; ``spare_g28``:
                            a NAND2, an inverter (``recognizer_enable``) and the
                            tie cell
==========================  =========================================================

The nets routed again are the four old next-state nets, the reset nets
that fed the clear pins, the new nets and the groups' tie nets: 18 at the
ECO 2 top and 21 at the grade's top, the bounds of the ``nets_rerouted``
goals.

3 Sign-off
==========

Run R17 ran in the project folder, so that the lock is compared, with 4
threads and ``--record``, on the R16 build (``build/`` at
``/var/cache/eskolaite-runs/r16``), whose eight released levels and
third-base layouts are those of run R16:

* ``make signoff-b3`` from 02:31 to 03:23 at commit 1506b32, with the
  corrected clock-gate bench and ``tb/pending`` empty. Synthesis ran again
  on the new bench's sources and wrote every netlist byte for byte as
  before, so no layout stage ran.
* ``make signoff-eco3`` from 02:54 at commit 0a9f25d (the make files of
  commit b68a6f1 and 20c2158 from their commits on): both ECO 3 tops built
  through the ECO stages, proved equal to their patched RTL, judged, and
  every own check run.
* The command's LVS and levels checks at a top read the sign-off report of
  its partition, which this build did not hold for ``trg_engine_b2`` and
  ``trg_engine_g125``. The first call at ``trg_top_b2_eco3`` therefore
  gave SIGNOFF FAIL on those two checks alone (30 passed). Both partitions
  were signed off from 03:13 to 03:32 (their layouts are those of run
  R15), and ``trg_top_b2_eco3`` was judged again from 03:34 to 03:55.
  ``make signoff-eco3`` now signs off a partition first when the build
  has no report of it (commit b68a6f1). The flat timing on the command's
  extraction and the IR sum of ``trg_top_b2_eco3`` were run again after
  that call, because it had rewritten the parasitics that they read.
* The grade's ECO 3 top failed one item of its own flat timing at first:
  the used-spare clock item found no used flop to clock, since ECO 3 takes
  none there. Its flat timing now runs without a used-spare list, as the
  grade's does (commit 20c2158), and passed on both extractions.

The verdict lines are in ``signoff_r17/``.

=====================  =============  ======  ==============================================
Level                  Verdict        Checks  Note
=====================  =============  ======  ==============================================
trg_engine_b3          SIGNOFF PASS   27      layout of run R15
trg_top_b3             SIGNOFF PASS   30      layout of run R16; coverage and mutants with
                                              the corrected clock-gate bench
trg_engine_b2          SIGNOFF PASS   27      layout of run R15, for the LVS and levels
                                              checks of ``trg_top_b2_eco3``
trg_engine_g125        SIGNOFF PASS   27      layout of run R15, for those of
                                              ``trg_top_g125_eco3``
trg_top_b2_eco3        SIGNOFF FAIL   30      first call: LVS and levels, no partition report
trg_top_b2_eco3        SIGNOFF PASS   32      second call
trg_top_g125_eco3      SIGNOFF PASS   32
=====================  =============  ======  ==============================================

4 Release runs V15 and V16
==========================

On the R17 build, in the project folder so that the lock is compared, the
sign-off command ran with ``--release`` at ``trg_top_b2_eco3`` from 03:58
to 04:24 at commit b68a6f1 (run V15, into
``build/signoff/release_trg_top_b2_eco3_v15``) and at
``trg_top_g125_eco3`` from 04:24 to 04:48 at the same commit (run V16,
into ``build/signoff/release_trg_top_g125_eco3_v16``), with R17's record rows in the working
tree and the pending list empty. The verdict lines are
``signoff_r17/v15_trg_top_b2_eco3.txt`` and
``signoff_r17/v16_trg_top_g125_eco3.txt``. The partitions are those of
releases 1.2 and 1.4, whose release runs V4 and V8 stand.

===================  =============  ======  =============================================
Level                Verdict        Time    Mutants caught by the released bench
===================  =============  ======  =============================================
trg_top_b2_eco3      SIGNOFF PASS   26.2 m  28 of 30 and 19 of 20 (survivors 8, 12, 107)
trg_top_g125_eco3    SIGNOFF PASS   23.4 m  28 of 30 and 20 of 20 (survivors 7, 10)
===================  =============  ======  =============================================

The survivors are those of the earlier release runs of these tops: the
``!started`` term of ``u_capture`` and the scan enable at an engine clock
gate's SCE pin, which only the clock-gate bench shows, and at the ECO 2
top ``recognizer_enable`` inverted as the load condition of range
recognizer 0's hit register (README, open items). The grade's ``SEEN``
survivor of run V9 was caught this time. Both releases meet the bars of
85% and 70%.

5 Own checks and figures
========================

Every own check of the third base ran in ``make signoff-b3`` and passed,
with the figures of run R16, since the layouts did not change; ``make
figures-b3`` ended with exit 1 as in run R16, because it reads release
1.3's sign-off report, which this build does not hold. Every own check of
the two ECO 3 tops passed in ``make signoff-eco3``, but for the first flat
timing of the grade's ECO 3 top (section 3); ``make own-checks-e3g`` was
then run whole again at commit 20c2158 and passed. The damaged cases
``e3b-checks-faults`` and ``e3g-checks-faults`` failed the check as they
must: the table strobe's flop with its clear pin put back on the reset
net of the register bus is named, and nothing else.

======================================  ===============================  ===============================
Figure                                  ``trg_top_b2_eco3``              ``trg_top_g125_eco3``
======================================  ===============================  ===============================
sign-off command                        PASS, 32 passed                  PASS, 32 passed
setup WNS at ss, sign-off (ns)          +0.459                           +0.089
hold WNS at ff, sign-off (ns)           +0.118                           +0.102
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.128 / +0.228
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.110 / +0.102
flat clock insertion, ss (ns)           4.357 / 4.491                    4.695 / 4.900
flat clock skew, ss (ns)                0.490 / 0.561                    0.532 / 0.650
flat clock-pin slew, tt (ps)            124.0 / 129.1                    113.2 / 107.1
top clk register sinks                  3081                             3406
worst top side, func ss (ns)            4.550 / 4.487                    4.083 / 4.069
trigger to STATUS[11:8], late ss (ns)   3.985 / 3.925                    3.065 / 3.034
idle power ratio                        7.71%                            7.68%
IR VPWR top + engine (%)                0.2136 + 0.0041 = 0.2177         0.2431 + 0.0049 = 0.2480
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2051         0.2442 + 0.0028 = 0.2470
scan chains, own flops 0 to 7           398 398 397 397 397 397 397 397  438 438 438 438 438 438 438 438
======================================  ===============================  ===============================

The tables are ``make figures-e3b`` and ``figures-e3g``; flat figures are
on the router's extraction, then on the sign-off command's. Against their
bases (``build/flat_eco2`` and ``build/flat_g125`` of the same build, on
the router's extraction), the flat timing, tree and IR figures are
unchanged, and the top's side of the engine ports rose where the paths
into ``recognizer_enable`` pass the new gates: the trigger group at the
ECO 2 top from 4.191 to 4.550 ns (``u_engine1``; budget 5.5 ns) and the
arm outputs at the grade from 3.542 to 4.083 ns (``u_engine3``; budget
4.8 ns).
