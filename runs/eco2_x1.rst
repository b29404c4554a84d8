.. ============================================================================
.. eco2_x1.rst: ECO 2 stage runs X1 to X4
.. ============================================================================

=====================================
Runs X1 to X4: the ECO 2 stage
=====================================

1 Start and change
==================

Every run starts from the filled, routed second-base top
(``build/trg_top_b2/final.odb``, whose DEF, router GDS and GDS equal run
R10's byte for byte) and makes the change of specification.rst section 14.4
from spare cells alone. Each run connects the spares (stage ``eco``), routes
the changed nets in a copy of the layout in which every other net is held as
fixed special wiring (stages ``hold`` and ``route``), splices their wiring
back (``splice``) and writes the final views (``final``). The runs are listed
below. They were made on the working tree ahead of commit 7206963, which
holds run X4's stage.

===  ===========================================================  ===============================
Run  Change                                                       Outcome
===  ===========================================================  ===============================
X1   41 spares: NOR4 and AND4 decode of the address, SEEN as      setup -2.220 ns at ss, slew up
     A21OI, MUX2 and NOR2, nearest clk leaf, scan joins at the    to 2.60 ns against 1.5 ns,
     least added wire, scan enable of the next flop               9 diodes added by the router
X2   59 spares: two-level decode (NOR2, AND3) in two groups       setup -0.967 ns, slew 1.66 ns
     next to the access registers, one group for each flag,       at a weak repeater of the
     buffered read strobe, two new sinks a leaf at most, spare    trigger tree
     buffers on scan links over 250 um, bridges for antennas
X3   56 spares: the trigger selects SEEN's next value last, taps  setup +0.306 ns, slew 2.22 ns
     skip repeaters of the smallest size                          on a scan link from a hold
                                                                  buffer, 1.68 ns on a scan
                                                                  enable net
X4   60 spares: scan enable from its tree near the flop, the      every limit met, kept
     wire from every link driver counted twice
X4b  trial: one new sink a leaf                                   clock-pin slew 0.275 ns at ss,
                                                                  setup +0.179 ns; dropped
===  ===========================================================  ===============================

2 Run X1
========

The first stage drew the plan's 41 cells. The read strobe passed three
levels of spare gates between four groups, and the NOR4 of the address
bits drove a wire between groups with its four series PMOS. The worst path
of the router's extraction ran to a SEEN flop::

    u_regs.address[10]$_DFFE_PP_/Q       sedfxtp_2   1.247   5.406
    rebuffer5180/Y, rebuffer472/Y        inv_4       1.103   6.508
    spare_g46_nor40/Y                    nor4_1      2.122   8.631   slew 2.182
    spare_g47_and40/X                    and4_1      1.568  10.199
    spare_g44_and40/X                    and4_1      1.521  11.720
    spare_g46_aoi210/Y .. nor20/Y        3 cells     2.987  14.707
    slack                                                   -2.220

The scan joins at the least added wire left three long links: the new flop
in chain 0 drove 1 mm to the next flop, and the predecessor of another
(``u_edge.mask[2].bits[14]``) drove 523 um more of its functional output,
so its own loads saw 1.89 ns of slew. Five new flops hung on one leaf, which
raised the worst clock-pin slew from 0.181 to 0.224 ns at ss. The route
itself took 5 s and left no marker on the 103 changed nets, but the
router's default antenna cure added 9 diodes (``ANTENNA_180`` and others)
to the layout, which a metal-only change may not. The route now cures
antennas with metal bridges alone (``pnr_top_route_metal_only``), and the
stage fails if the cell count changes.

3 Runs X2 and X3
================

X2 decoded the zero bits of the address with the six NOR2 of two groups and
an AND3 in each, joined by an AND3 for each strobe with an AND4 of the one
bits and the access registers, and buffered the read strobe to the four
flag groups. Each flag takes the whole of one group. Setup rose to -0.967 ns,
now on the trigger of engine 3: its inverted tap was the output of an
``inv_1`` in the trigger's repeater tree, which the new wire to the flag
group overloaded (1.66 ns slew, 0.14 pF on a 0.12 pF limit).

X3 takes the trigger last, as the select of a MUX2 between SEEN's hold and
renew terms, and passes over repeaters of the smallest size when it looks
for a tap. Setup rose to +0.306 ns. The scan links were left: one came from
a hold buffer of the second base over 500 um (2.22 ns), and the scan enable
of the next flop, 600 um away, served the new flop (1.68 ns on its net).

4 Run X4
========

The scan enable is taken from its repeater tree where it passes nearest the
new flop, and every link driver counts, so a link whose driver lies more
than 250 um from the new flop gets a spare buffer near the driver. The
stage now takes 60 spares, listed with their groups in section 5. Its
figures, beside the second base's of run R10, are below.

========================================  ==============  ==============
Figure (router's extraction)              second base     run X4
========================================  ==============  ==============
setup WNS at ss (ns)                      +0.735          +0.330
hold WNS at ff (ns)                       +0.123          +0.123
clock insertion at ss (ns)                4.357           4.358
worst clock-pin slew at ss (ns)           0.181           0.205
pins over a slew or load limit            0               0
changed nets, routed again                -               124
router markers on the changed nets        -               0
cells added, removed, moved, resized      -               0
========================================  ==============  ==============

The sign-off command's timing, equivalence and RTL checks passed on this
layout (``--only frozen,goals,equiv,rtl,timing,structure``, setup +0.463 ns,
hold +0.118 ns), and its frozen check failed only on the clock tree, whose
eight new sinks are the used flops. They are excepted by name in
``signoff/trg_top_b2_eco2.toml``. The same run measured 124 rerouted nets,
exactly the changed nets, which is the goal's bound. Its layout checks
(placement, macros, grid, routing, antenna, power, IR, DRC and LVS) passed
in 12 minutes.

X4b gave each leaf one new sink at most. The last flop then reached a leaf
135 um away, its clock pin saw 0.275 ns of slew at ss, and setup fell to
+0.179 ns, so the limit of two a leaf stayed.

5 Spares used
=============

The 60 spares of run X4 come from ten groups: 11 from group 40, 10 each
from groups 42 and 43, 11 from group 44 (one flag each), 8 from group 47 and
6 from group 46 (the address zero test and the shared decode), and one
scan buffer each from groups 27, 28, 31 and 54 near far link drivers.
By kind they are 8 ``sdfrtp_1``, 14 ``nor2_1``, 4 ``and3_1``, 2
``and4_1``, 3 ``inv_2``, 9 ``buf_4``, 4 each of ``and2b_1``, ``a21o_1``,
``or2_1``, ``a21oi_1`` and ``mux2_1``. The plan estimated about 35 and
run X1 drew 41. The 19 more of run X4 are the faster decode (16 cells, the
read strobe's buffer included, in place of 9), the second NOR2 of each flag
and the eight scan buffers, which runs X1 to X3 showed to be needed. The
list is ``flow/trg_top_b2_eco2/spares_used.txt``.
