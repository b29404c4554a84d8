.. ============================================================================
.. signoff_r16.rst: reset patch of the third base, runs RM1, RM2 and R16
.. ============================================================================

=====================================================
Runs RM1, RM2 and R16: reset patch of the third base
=====================================================

1 Cause
=======

The table strobes (``table_strobe``, ``table_write``, ``table_window``) and
``recognizer_enable`` were cleared by the asynchronous reset of the core
synchronizer. They drive port 0 of the macros (``csb0``, ``web0`` and the
select of ``addr0``) and the enables of the table and recognizer clock
gates. A ``rst_n`` that falls during a table write can therefore change
those pins at different times inside the macro's setup and hold window,
with ``addr0`` partly switched to the lookup address while ``web0`` is
still 0, and write the data into a table word that software never
addressed. The tables are not cleared by ``rst_n``, so the wrong word
stays.

The reset patch clears the four registers on a ``clk`` edge of the
synchronized reset (specification.rst section 3.2). The new netlist check
``scripts/check_macro_reset.py`` traces every write-port pin of the eight
macros (``csb0``, ``web0``, ``wmask0``, ``addr0``, ``din0``) and the
enable of every clock gate whose output reaches ``clk0`` or ``clk1``
through the gates of their fan-in, and fails where a register with an
asynchronous clear or preset is found. On the unpatched hand-off netlists
it fails at every level it was run on, with the same four registers::

    u_arm_matrix.recognizer_enable$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_2 RESET_B on net4181, reaches u_word.macro[0].u_sram.u_macro/csb0[0]
    u_regs.table_strobe$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_1 RESET_B on net4210, reaches u_word.macro[0].u_sram.u_macro/csb0[0]
    u_regs.table_window$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_1 RESET_B on net4210, reaches u_gate_table.drive4.u_cell/GATE
    u_regs.table_write$_DFF_PP0_: sky130_fd_sc_hd__sdfrtp_1 RESET_B on net4210, reaches u_word.macro[0].u_sram.u_macro/web0[0]
    FAIL  macro_reset_b3: 4 sources with an asynchronous control or not judged; 8 macros, 378 pins and gate enables, 2 clock gates, 116 registers in their cones

=====================  ====================================  ===========================
Netlist                Build                                 Result
=====================  ====================================  ===========================
``trg_top`` (1.0)      hand-off netlist, commit 26f2627      FAIL, the four registers
``trg_top_g125``       hand-off netlist, commit 26f2627      FAIL, the four registers
``trg_top_b3`` (1.5)   hand-off netlist, commit 26f2627      FAIL, the four registers
``trg_top_b3``         hand-off netlist with the patch, R16  PASS
=====================  ====================================  ===========================

A simulation without delays shows the write either done or dropped, so the
netlist check is the test of the fault. ``make check-macro-reset-faults``
gives the patched flop of ``u_regs.table_strobe`` a clear on the register
bus's reset net and must see the check fail on it.

2 Layout runs
=============

Run RM1 (commit d90e6c8) laid out the speed grade's and the third base's
tops afresh from the patched RTL. The partitions' netlists did not change,
so their layouts stayed byte for byte. The patch moved the placement of
both tops.

* Third base: the routed setup on the router's extraction fell from +0.500
  to +0.199 ns and the flat skew at ss rose to 0.862 ns against the 0.8 ns
  limit. ``u_engine1``'s registers came out at 5.602 to 5.680 ns against
  4.818 to 5.323 ns for the top's. The top's ECO stage had found the clock
  pins of ``u_gate_engine1`` and ``u_gate_engine2`` slow (175 ps at tt),
  put a clock buffer halfway to each, and also gave ``u_engine1`` a delay
  buffer by its gap to the top's latency, which was measured before the
  halfway buffer delayed it. The stage now gives no delay buffer to an
  engine whose gate takes a halfway buffer (commit 104ada4), and in run RM2
  the skew is 0.505 ns with ``u_engine1`` at 5.242 to 5.320 ns.
* Speed grade: the routed setup was -0.000 ns on the router's extraction
  and +0.051 ns on the sign-off command's, and the class check at
  placement failed the read-back class at +0.201 ns against its +0.45 ns
  bar (``u_word.macro[3].read_a[23]`` to ``u_regs.response_data[23]``).
  The grade's flow files are locked, so no setting of its layout can
  follow the new placement. The grade was therefore left as released
  (commit 588199b), and its layout is again byte for byte that of
  run R15.

The runs are listed below, on the router's extraction unless marked.

====  =======  ===========  =======  ===============  =========  ===============  ===========
Run   Commit   Level        Placed   Routed           Flat skew  Sign-off         Result
====  =======  ===========  =======  ===============  =========  ===============  ===========
RM1   d90e6c8  top b3       +1.011   +0.199 / +0.064  0.862      +0.791 / +0.073  skew fails
RM1   d90e6c8  top g125     +0.201   -0.000 / +0.118  0.531      +0.051 / +0.080  class fails
RM2   104ada4  top b3       +1.011   +0.577 / +0.064  0.505      see R16          passes
====  =======  ===========  =======  ===============  =========  ===============  ===========

Placed is the worst path class at placement. The sign-off figures of run
RM1 are from ``--only slack,electrical``, which passed at both tops.

3 Sign-off
==========

Run R16 is ``make signoff-b3 SIGNOFF_FLAGS=--record`` in the project
folder, so that the lock is compared, with 4 threads, from 20:40 to 21:44,
on a build that had started empty at commit da2813b and had followed the
commits up to 215f681. The layouts are those of commit 104ada4, which no
later commit changes. The call judged both third-base levels and ran every
own check of the third base, the macro reset check among them, flat timing
on both extractions, IR drop at every engine position and the figures. The
top was judged again from 21:46 to 22:04 at commit 588199b, with the
pending list below and ``--record``. The verdict lines are in
``signoff_r16/``: ``trg_engine_b3.txt``, ``trg_top_b3_first.txt`` and
``trg_top_b3.txt``.

=================  =============  ======  ==========================================
Level              Verdict        Checks  Note
=================  =============  ======  ==========================================
trg_engine_b3      SIGNOFF PASS   27      layout byte for byte that of run R15
trg_top_b3         SIGNOFF FAIL   28      first call: coverage and mutants fail
trg_top_b3         SIGNOFF OPEN   28      second call, with ``tb/pending``: coverage
                                          and mutants open
=================  =============  ======  ==========================================

The coverage and mutation checks run the clock-gate bench beside the
released bench. With the patch, its ``+test=resets +start=subsystem`` run
fails with no mutant on::

    BENCH FAIL resets: cycle 15455 (143106.525 ns): clock gate recognizer enable 1, expected 0: no engine armed or arming within the pipeline depth

The bench asserts ``rst_n`` at a falling edge of ``clk`` and samples the
gate enables 1/16 of a period before the next rising edge. Its rule wants
both bank gate enables at 0 in that sample, so they would have to fall
within half a cycle of ``rst_n``, at a time that no ``clk`` edge fixes.
That is the asynchronous clear that the patch removes, and no clearing on a
clock edge can meet it. The bench is locked, so the two checks stand in
``tb/pending`` under the locked row that admits any item of the third base,
with this cause. Every other check passed, the released bench's run among
them. The release run, which judges the released bench alone, is in
``release_1_5.rst`` section 5: SIGNOFF PASS with 31 checks (run V14).

The third base's figures against run R14, which runs R15 repeated, are
listed below. Flat figures in parentheses are on the sign-off command's
extraction.

==============================  =======================  =======================
Figure                          R14 (no patch)           R16 (reset patch)
==============================  =======================  =======================
top setup / hold, sign-off      +0.563 / +0.102 ns       +0.791 / +0.085 ns
top setup / hold, router        +0.500 / +0.109 ns       +0.577 / +0.064 ns
top placed, worst class         +1.069 ns                +1.011 ns
flat setup                      +0.257 (+0.467) ns       +0.257 (+0.467) ns
flat hold                       +0.106 (+0.102) ns       +0.088 (+0.085) ns
clock insertion                 5.356 (5.578) ns         5.323 (5.582) ns
clock skew, limit 0.8           0.422 (0.473) ns         0.505 (0.645) ns
clock-pin slew at tt            115.0 (110.5) ps         116.3 (110.2) ps
worst top side, limit 5.5       4.571 (4.556) ns         4.351 (4.286) ns
trigger to ``STATUS[11:8]``     3.750 (3.703) ns         3.847 (3.810) ns
idle power                      7.65%                    7.25%
IR VPWR, top + engine           0.1922 + 0.0037%         0.1893 + 0.0037%
IR VGND, top + engine           0.1900 + 0.0028%         0.1902 + 0.0028%
utilization, plan's measure     66.22%                   66.18%
top cell area, sign-off         220,480 um2              214,946 um2
global route, over reserves     4 edges, 1 track each    11 edges, 1 track each
top spare coverage, limit 200   194.5 um                 193.7 um
==============================  =======================  =======================

4 Own checks on the hand-off netlists
=====================================

The scan chain check, the scan shift and the four-state netlist simulation
of every level now read that level's routed netlist and its partition's,
the ones that are handed off. In run R16 they ran at all ten levels on the
R16 build at commit 588199b: ``make own-checks``, ``own-checks-eco1``,
``own-checks-b2``, ``own-checks-eco2`` and ``own-checks-g125`` with
``check-classes-g125`` from 21:32 to 22:37, beside ``own-checks-b3`` and
``check-classes-b3`` in the sign-off call. Every own check passed, and the
damaged-input targets that follow them (``check-faults``,
``checks-faults``, ``eco1-checks-faults``, ``b2-checks-faults``,
``eco2-checks-faults``, ``g125-checks-faults``, ``b3-checks-faults`` and
``check-macro-reset-faults``) each saw their checks fail as they must. The
scan results on the hand-off netlists are listed below.

=================  ======================  ================  =================  ============
Level              Netlists                Scan check        Scan shift         Four-state
=================  ======================  ================  =================  ============
1.0 levels         both ``final.v``        PASS              PASS, 2 + 8        PASS
ECO 1 top          top, 1.0 partition      PASS              PASS, 8 chains     PASS
second base        both ``final.v``        PASS, report      PASS, 2 + 8        PASS
ECO 2 top          top, b2 partition       PASS, report      PASS, 8 chains     PASS
speed grade        both ``final.v``        PASS, report      PASS, 2 + 8        PASS
third base         both ``final.v``        PASS, report      PASS, 2 + 8        PASS
=================  ======================  ================  =================  ============

The idle power of the unchanged levels repeats release figures (7.53%,
7.56%, 7.64%, 7.71% and 7.68%), and the grade's class check passes at
placement, as in run R15.

5 Not run
=========

* The sign-off command was not run again at the eight levels of releases
  1.0 to 1.4. Their layouts, configurations and benches are those of run
  R15 byte for byte (the grade's DEF was compared with a build of commit
  26f2627), so R15's verdicts stand for them.
* ``make figures-b3`` printed the third base's column and ended with exit
  1, because it also reads release 1.3's sign-off report, which R16 did not
  make.
* No simulation with the layout's delays sweeps ``rst_n`` across a table
  write. A simulation without delays shows the write done or dropped, so
  the netlist check stands in for the test of the fault.
* The clock-gate bench is locked and was not changed, so the sign-off
  command takes no coverage or mutant figure from it at the patched top.
* The speed grade keeps the hazard. Its run RM1 layout is not kept, and the
  patch it used is in commit d90e6c8.
