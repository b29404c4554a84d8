.. ============================================================================
.. eco1_e1.rst: ECO 1 stage runs E1 to E4 and trial E3s
.. ============================================================================

=====================================
Runs E1 to E4: the ECO 1 stage
=====================================

1 Start and change
==================

Every run starts from the filled, routed 1.0 top (``build/trg_top/final.odb``
rebuilt from the frozen flow, whose DEF equals run R7's byte for byte). The
change is the 25 cells of specification.rst section 12.3. The runs are
listed below.

===  ========  ============================================================  ==================================
Run  Commit    Change                                                        Outcome
===  ========  ============================================================  ==================================
E1   before    first whole stage: one round of repair on placement           26 cells, slew over the SDC's
     5cca109   estimates, start nets untouchable, gated clocks counted as    1.5 ns at two scan links, chain
               sections of their own                                         report wrong
E2   5cca109   repair on the nets whose pins changed, a second round on the  27 cells, no limit broken, proved
               extracted routes, scan walk fixed                             equal; sign-off netlist unreadable
E3   bef7a65+  new nets named apart from new cells, removed fill excepted    frozen check fails on the
               in ``[frozen]``                                               exceptions
E3s  bef7a65+  trial: seats only where one site of fill stays on each        stopped: no such seat within
               side of the new cell                                          150 um, trial dropped
E4   520a1c9   no exception; goals on cells moved, cells added and nets      every layout check passes
               rerouted
===  ========  ============================================================  ==================================

2 Run E1
========

Two of the four flags are far from the links of chains 6 and 7 that lie
inside ``clk`` sections, and each scan link was driven over its whole new
length by a start cell. At ``u_regs.triggered[3]`` the link came from the
1.0 hold buffer ``hold12925``, a start cell that repair could not touch, over
about 1.4 mm::

    u_regs.triggered[3]$_DFF_PP0_/SCD       1.50    2.54   -1.04 (VIOLATED)
    hold12925/X                             1.50    2.53   -1.03 (VIOLATED)
    u_regs.triggered[1]$_DFF_PP0_/Q         1.50    1.69   -0.19 (VIOLATED)

The walk of the chains stopped at the first output port on a flop's
output net (``trig_timestamp[19]``), so chain 2 read 141 flops, and flops
behind clock gates were counted as sections of their own. The walk was made
to take a flop's scan input before any port, to end only at ``scan_out``,
and to trace a clock through its gates to the port, as the stitch does.

Repair now treats the nets whose pins changed as part of the change: start
cells stay untouchable, but their nets may take new buffers. A second round
of repair runs on the extracted routes, because the placement estimate had
passed the 1.69 ns link.

3 Run E2
========

Repair added two buffers on the long scan links (``load_slew12931`` and
``load_slew12932``), and no slew, capacitance or fanout limit is broken.
With gated flops counted as ``clk``, the least added scan wire put the flags
into chains 4, 6, 3 and 7, as listed below.

======================  =====  ===================================  ==========
Flop                    Chain  Ahead of                             Added wire
======================  =====  ===================================  ==========
``triggered[0]``        4      ``u_edge.mask[5].bits[1]``           41.0 um
``triggered[1]``        6      ``u_edge.mask[21].bits[20]``         513.3 um
``triggered[2]``        3      ``u_report.timestamp[19]``           0.0 um
``triggered[3]``        7      ``u_capture.sample[116]``            821.4 um
======================  =====  ===================================  ==========

The first detailed route ended with 109 markers after five passes, in the
crowded rows beside the register file, and the second round's route
cleared them. The equivalence checker proved the ECO netlist equal to the
patched RTL in 7.5 s. The sign-off command's frozen check could not read
the netlist: a new cell and its output net had the same name
(``eco1_response_data_0``), which its netlist reader refuses.

4 Run E3
========

With new nets named ``eco1_net_*`` the netlist was read. The 62 removed fill
cells were listed under ``frozen.except``, and the check failed on them::

    fail listed: 62 frozen.except names that match no change: FILLER_407_3816, ...

The frozen check counts no fill cell as a start cell, so removed fill is no
change to it. The exceptions were taken out, and the removed fill stays in
the ECO's list of changes.

Trial run E3s seated cells only where one site of fill stays on each side,
meant to leave the router more room beside the register file, found no
such run of fill within 150 um of the first decode gate. The rows there are
full, and the trial was dropped.

5 Run E4
========

Run E4 is the stage as committed. The sign-off command ran on the ECO top
of commit 520a1c9, on the build of that commit, with the partition signed
off first. Every layout, logic and timing check passed, the frozen check
among them (placement, pins, pin order and outline: 0 changes). The
function checks ran on the released testbench, before the testbench patch
was merged, and are covered by run T2 and run R8.

The size of the change is listed below.

===========================  =====  ============================================
Figure                       E4     Derivation
===========================  =====  ============================================
cells added                  27     the patch's 25 cells (4 flops, 8 set and
                                    clear gates, 4 status ORs, 4 read-data
                                    gates, 5 decode gates) and 2 repair buffers
                                    on the scan links of chains 6 and 7
fill cells removed           62     the runs of fill that the 27 cells replaced
cells moved                  0      every start cell firm
nets rerouted, own list      332    27 new, 36 whose pins changed (4 old read
                                    data, 4 trigger and 4 arm taps, 14 address
                                    and 1 access taps, 3 clock leaves, the reset
                                    and scan-enable nets of the flags, 4 scan
                                    links), 269 neighbours that the router
                                    moved to clear its markers (259, and 10
                                    only reordered, section 6)
nets rerouted, sign-off      322    the sign-off command's count of the same
                                    layouts
===========================  =====  ============================================

The goals of ``signoff/trg_top_eco1.toml`` are these figures: 0 cells moved,
at most 27 cells added and at most 322 nets rerouted. ``make eco1-changes``
writes the list (``build/trg_top_eco1/changes.txt``), and no rerouted wire
crosses a partition.

The timing of the ECO top at the end of the stage, from the router's
extraction, is listed below with release 1.0's.

================================  ========  ========
Figure                            1.0 (R7)  E4
================================  ========  ========
setup WNS at ss (ns)              0.945     0.590
hold WNS at ff (ns)               0.111     0.111
worst setup through a new cell    n/a       0.590
worst hold through a new cell     n/a       0.252
clock insertion at ss (ns)        4.033     4.033
clock skew at ss (ns)             0.431     0.431
sign-off setup slack (ns)         1.089     0.724
sign-off hold slack (ns)          0.111     0.111
================================  ========  ========

The worst setup path of the ECO runs from ``u_regs.address[5]`` through the
1.0 read-data logic into ``u_regs.response_data[10]``, and the new
``a21o_1`` in front of the register adds 0.47 ns to it.

6 Rerouted nets
================

The own list of run E4 counted 332 rerouted nets and the sign-off command
322. The ten nets that only the own list counted are listed below. Each has
the same connections and the same wire pieces (segments, vias and patches)
in the start and in the result layout, and the router wrote them in another
order when it saved the incrementally routed database. The list compared
each net's route as text, so the order alone made them count as rerouted.
The sign-off command's count of 322 equals the number of nets whose pieces
differ as a set, 27 new, 36 whose pins changed and 259 neighbours.

========  =========  ==============================
Net       Pieces     Pieces at another position
========  =========  ==============================
_01631_   143        141
_02538_   28         25
net1006   146        137
net1356   117        96
net3013   205        193
net3468   29         29
net4787   185        121
net8603   70         70
net8885   131        89
net8980   83         78
========  =========  ==============================

The goal bounds the sign-off command's figure ``nets_rerouted``, and 322 is
the number of nets whose wires changed, so the goal stays. From commit
d0ae7bd ``scripts/eco_changes.py`` compares the pieces as a set, lists such
nets as reordered, and counts 322 on the layouts of run R8, as the command
does. The 269 neighbours of the tables above become 259.

7 Not checked here
==================

The flags' function is checked by run T2 and the whole sign-offs of runs R8
and R9. The router does not report its own count of the neighbours it
moved.
