.. ============================================================================
.. flat_ft1.rst: flat timing across both levels
.. ============================================================================

==================================
Run FT1: flat timing, both levels
==================================

1 Run
=====

``make flat-timing`` on the routed layouts of commit 40bf094: the top's
final netlist linked with the four engines as their own routed netlist, the
top's parasitics and each engine's at its instance path, the top's
constraints in each mode, propagated clocks, 5% OCV and 10% on the SRAMs.

2 Slack and clock
=================

The results are listed below. Insertion and skew cover every register of
both levels and the SRAM clock pins.

======  ======  ==========  ==========  ===============  ==========
Mode    Corner  Setup WNS   Hold WNS    Insertion (ns)   Skew (ns)
======  ======  ==========  ==========  ===============  ==========
func    ss      +0.283      +0.483      4.336            0.417
func    tt      +2.690      +0.247      2.361            0.214
func    ff      +3.151      +0.126      1.552            0.123
scan    ss      +22.254     +0.559      4.336            0.417
scan    tt      +23.198     +0.270      2.361            0.214
scan    ff      +23.617     +0.126      1.552            0.123
======  ======  ==========  ==========  ===============  ==========

Every TNS is 0. Insertion stays under 6.8 ns and skew under 0.8 ns.

3 Port budgets
==============

The port delays that the engine's own constraints would see at each
position, func mode at ss, are listed below. The budget is 5.5 ns late.

=========  ==========  ==========  =========
Engine     Direction   Late (ns)   Slack
=========  ==========  ==========  =========
u_engine0  in          5.998       +1.359
u_engine0  out         5.667       +1.005
u_engine1  in          5.969       +1.422
u_engine1  out         5.699       +1.095
u_engine2  in          5.283       +1.918
u_engine2  out         5.639       +0.972
u_engine3  in          5.330       +2.069
u_engine3  out         5.770       +0.901
=========  ==========  ==========  =========

Every path meets timing flat, but the top's side is over the 5.5 ns budget
at six of the eight boundaries. The worst input is the register write data
(``u_regs.data`` into ``reg_wdata_q``) at the two southern engines, which
lie farthest from the register port at the spine's north end. The worst
output is ``eng_trigger`` into the report unit's stored timestamps. The top
flow times the engines by their views, which state only the short setup of
the pin registers, so its repair never sees the budget. At tt and ff every
budget is met.

In scan mode the engine's constraints used 5.5 ns too, so the top's 10 ns
shift budget on ``scan_in`` showed as 10.4 to 11.9 ns. The engine's
constraints now give the top's side 60% of the shift period (30 ns) in
scan mode, as they do in function.

4 Open
======

The functional budgets stand in signoff/pending as ``flat_timing``. The
next step is to give the top flow a constraint that holds each engine pin
to its budget, so that repair and placement see it.
