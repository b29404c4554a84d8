.. ============================================================================
.. g125_skew.rst: grade top clock skew, run SK1
.. ============================================================================

==============================================
Run SK1: clock skew of the grade top
==============================================

1 Cause
=======

Run R12 signed off both grade levels, but the flat clock skew at ss came
out at 0.861 ns on the sign-off command's extraction against the limit of
0.8 ns, and at 0.663 ns on the router's. The clk sinks of the flat design
were listed by branch on both extractions of R12's layouts (``make
clock-sinks-g125``, ``flow/trg_top_g125/clock_sinks.tcl`` and
``scripts/clock_sinks.py``). The engines' registers include the partition's
own insertion. Arrivals at ss in ns:

==========================  =====  =======================  =========================  ==============
Branch                      Sinks  Router min / mean / max  Sign-off min / mean / max  Gap mean / max
==========================  =====  =======================  =========================  ==============
SRAM ``clk0`` pins          8      4.074 / 4.291 / 4.690    4.161 / 4.421 / 4.892      0.130 / 0.202
top, no gate                593    4.040 / 4.189 / 4.325    4.073 / 4.200 / 4.352      0.011 / 0.049
top, ``u_gate_edge``        1024   4.267 / 4.294 / 4.320    4.300 / 4.330 / 4.357      0.035 / 0.041
top, ``u_gate_global``      48     4.236 / 4.240 / 4.245    4.255 / 4.259 / 4.265      0.018 / 0.021
top, ``u_gate_range``       528    4.039 / 4.084 / 4.152    4.031 / 4.081 / 4.149      -0.003 / 0.004
top, ``u_gate_recognizer``  956    4.045 / 4.223 / 4.413    4.140 / 4.344 / 4.503      0.121 / 0.136
top, ``u_gate_table``       256    4.139 / 4.298 / 4.614    4.192 / 4.417 / 4.806      0.119 / 0.192
``u_engine0`` registers     3202   4.071 / 4.094 / 4.118    4.080 / 4.101 / 4.123      0.007 / 0.016
``u_engine1`` registers     3202   4.027 / 4.050 / 4.073    4.031 / 4.052 / 4.075      0.002 / 0.011
``u_engine2`` registers     3202   4.139 / 4.163 / 4.186    4.185 / 4.206 / 4.228      0.043 / 0.052
``u_engine3`` registers     3202   4.111 / 4.134 / 4.158    4.158 / 4.179 / 4.201      0.044 / 0.054
==========================  =====  =======================  =========================  ==============

The spread lies in the two bank branches. Behind ``u_gate_table`` the
SRAM ``clk0`` pins and the read registers spread by 0.62 ns on the router's
own extraction, and behind ``u_gate_recognizer`` by 0.37 ns. Both gates had
been placed near their enables in the spine (the table gate at 849, 356 um,
the recognizer gate at 1567, 568 um after the tree stage), while their loads
fill the whole bank (centres at 820, 1059 and 1297, 1096 um). Their gated
trees started with long runs out and back across the SRAMs:

=========================  =======  ==============  =====================
Gated tree (R12)           Buffers  Longest net um  Nets over 800 um
=========================  =======  ==============  =====================
``u_gate_table``           101      1510            8
``u_gate_recognizer``      199      1329            8
=========================  =======  ==============  =====================

The tree stage builds the tree on the placement's estimate, and the route
stage evens the routed trees out on the router's extraction with the
maximum rules. The sign-off command reads the same rule files, but on the
long trunks of the gated trees its extraction gives 15 to 27% more
capacitance and 5 to 10% more resistance than the router's (for example
``clknet_2_0_0__00673_``, 1.24 mm on met3 and met4: 0.197 against
0.250 pF), while on short leaf nets it gives less (all clock nets of the
top: 18.68 pF on the router's, 17.81 pF on the sign-off command's). The
gap therefore grows with the trunk length behind a gate, up to 0.20 ns at
the last SRAM pin. Setting the sign-off command's resistance for each cut
layer in the router's extraction moved the arrivals by 6 ps at most, so
the cut resistances are not the cause.

2 Fix
=====

A stage between placement and the tree (``flow/trg_top_g125/gates.tcl``)
moves each bank clock gate to the centre of its loads and locks it there
(``bank_clock_gates`` in ``flow/trg_top_g125/settings.tcl``), so that the
tree builder branches from the gate over its own loads and the main tree
carries clk to the gate. The recognizer gate's enable now crosses about 0.8 mm
from the spine to the gate. The released stage scripts are unchanged::

    gates: u_gate_table.drive4.u_cell, 264 loads, from 888.7 522.2 to 833.5 1030.9 (load centre 819.6 1058.8)
    gates: u_gate_recognizer.drive4.u_cell, 964 loads, from 1653.7 661.0 to 1294.0 1088.0 (load centre 1296.8 1095.9)

=========================  =======  ==============  =====================
Gated tree (SK1)           Buffers  Longest net um  Nets over 800 um
=========================  =======  ==============  =====================
``u_gate_table``           85       957             4
``u_gate_recognizer``      204      1234            4
=========================  =======  ==============  =====================

3 Results
=========

SK1 is commit 4feb402 in a development build, with the partition of run
R12 (unchanged). The sign-off command's extraction of the SK1 top came from
``signoff run signoff/trg_top_g125.toml --only timing``, and the
partition's from R12. The sinks by branch, at ss in ns:

==========================  =====  =======================  =========================  ==============
Branch                      Sinks  Router min / mean / max  Sign-off min / mean / max  Gap mean / max
==========================  =====  =======================  =========================  ==============
SRAM ``clk0`` pins          8      4.442 / 4.509 / 4.647    4.559 / 4.648 / 4.806      0.139 / 0.176
top, no gate                593    4.304 / 4.457 / 4.544    4.364 / 4.509 / 4.607      0.052 / 0.091
top, ``u_gate_edge``        1024   4.450 / 4.465 / 4.477    4.493 / 4.512 / 4.533      0.047 / 0.059
top, ``u_gate_global``      48     4.293 / 4.304 / 4.316    4.338 / 4.350 / 4.362      0.045 / 0.047
top, ``u_gate_range``       528    4.409 / 4.477 / 4.516    4.457 / 4.518 / 4.552      0.042 / 0.053
top, ``u_gate_recognizer``  956    4.436 / 4.573 / 4.695    4.592 / 4.708 / 4.900      0.135 / 0.218
top, ``u_gate_table``       256    4.446 / 4.538 / 4.642    4.555 / 4.669 / 4.843      0.131 / 0.203
``u_engine0`` registers     3202   4.297 / 4.321 / 4.344    4.382 / 4.403 / 4.425      0.082 / 0.091
``u_engine1`` registers     3202   4.280 / 4.304 / 4.327    4.369 / 4.390 / 4.412      0.086 / 0.095
``u_engine2`` registers     3202   4.163 / 4.187 / 4.210    4.250 / 4.271 / 4.294      0.084 / 0.093
``u_engine3`` registers     3202   4.332 / 4.356 / 4.379    4.427 / 4.448 / 4.470      0.092 / 0.101
==========================  =====  =======================  =========================  ==============

The bank branches now spread by 0.20 ns (table) and 0.26 ns (recognizer)
on the router's extraction. The flat check (``make flat-timing-g125``, and
with ``FLAT_PARASITICS=signoff``) passed on both extractions in both modes
at every corner, the budgets at all four positions and the trigger group
included:

=================================  =================  =================  =================  =================
Flat, func mode                    R12 router         R12 sign-off       SK1 router         SK1 sign-off
=================================  =================  =================  =================  =================
setup WNS at ss (ns)               +0.128             +0.062             +0.128             +0.228
hold WNS at ff (ns)                +0.113             +0.113             +0.110             +0.102
insertion at ss (ns)               4.690              4.892              4.695              4.900
skew at ss (ns)                    0.663              0.861              0.532              0.650
clock-pin slew at tt (ps)          113.2              107.1              113.2              107.1
=================================  =================  =================  =================  =================

The router's skew of 0.532 ns is the limit less the largest gap measured
in R12 (0.27 ns), and the sign-off command's 0.650 ns is within the aim of
0.70 ns. The command's timing group at the top passed (clocks check
included; setup +0.089 ns, hold +0.102 ns), and so did its logic, layout
and deck groups on the SK1 top (``--only logic,layout,decks,timing``, 22
checks passed, DRC and LVS among them), before the release run. The clock-gate enable class,
judged again after the move, places at +4.519 ns with ideal clocks and
routes at +0.999 ns (+0.215 ns in GA4), since the gates now receive clk
later. Every other class of the top places above the +0.45 ns bar (least
``range_compares`` +0.782 ns) and routes above zero (least ``ports_in``
+0.086 ns).

4 Not done
==========

The engines' clock pins were not moved or rebalanced: the engines'
registers lie within 0.18 ns of each other, and ``u_engine2`` is now the
earliest branch by about 0.1 ns. The balancing and the routed repair still
read the router's extraction, not the sign-off command's. The gap on the
bank branches (up to 0.22 ns) is the extractors' and remains. One attempt
met the exit, so no second one was made. The full figures of the release
layout are in the release run's record.

