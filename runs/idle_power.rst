.. ============================================================================
.. idle_power.rst: idle power ratio on the final netlists
.. ============================================================================

==============================================
Run I1: idle power ratio on the final netlists
==============================================

1 Measurement
=============

Run I1 measured the idle power ratio on the final netlists of both levels of
commit a236deb, routed by ``make final-engine abstract-engine final-top``.
``make idle-power`` runs the testbench's idle and workload tests on the top
netlist with the four engines as the engine's own final netlist, the kit's
cell models and the SRAM model. Each test runs twice. The first run gives
the window that the bench prints, and the second dumps the DUT over exactly
that window. The DUT starts from random ones and zeros with a fixed seed,
so that no unknown value is counted as half a transition.

The router then reads both netlists with the hierarchy kept, the top's
constraints in functional mode, the nominal extraction of each level and the
dump, and reports power at tt 1.80 V 25 C. Standard-cell power is the total
less the SRAM macros, which are taken at the fixed estimate of 5 mW each and
stay outside the ratio.

2 Results
=========

The figures of run I1 are listed below.

=========================================  =======================  ============
Figure                                     Value                    Limit
=========================================  =======================  ============
idle standard-cell power                   8.325 mW                 n/a
(``test=idle``, 319 to 98,169 ns)
full-load standard-cell power              117.968 mW               n/a
(``test=workload``, 703,726 to
731,512 ns)
idle over full load                        7.06%                    at most 15%
pins with activity from the dump           387,535 of 387,535,      at least 95%
                                           both runs
SRAM macros                                8 x 5 mW = 40 mW         outside the
                                                                    ratio
=========================================  =======================  ============

3 Contributors
==============

The check sorts every cell into one of the groups below. The clock tree is
the buffers and gates between ``clk`` and the register and SRAM clock pins
at both levels. The AXI port is the ``axi_clk`` tree, the registers on
``axi_clk`` and the logic that drives only them or the AXI outputs. Logic
that also feeds other registers counts as other logic.

============================  ======  =========  =====  ===========  =====
Group                         Cells   Idle mW    Share  Workload mW  Share
============================  ======  =========  =====  ===========  =====
core clock tree               865     2.618      31.4%  34.624       29.4%
registers on ungated clocks   499     2.613      31.4%  2.598        2.2%
registers behind clock gates  15,057  0.879      10.6%  61.517       52.1%
AXI port                      432     0.495      5.9%   0.432        0.4%
other logic                   79,076  1.720      20.7%  18.797       15.9%
standard cells                95,929  8.325             117.968
============================  ======  =========  =====  ===========  =====

A breakdown of the same reports by instance name, made once by hand, gives
the larger idle items below.

=============================================================  =========
Item                                                           Idle mW
=============================================================  =========
clock buffers of the top                                        2.236
engine clock trees, open for register accesses to the engines   0.355
``u_report.store`` trigger times, 192 registers on ``clk``      1.032
``u_report`` timestamp and report time, 96 registers            0.502
``u_regs`` data, response and address, 78 registers             0.417
buffers fed by ``samp_data``, 341 cells at the top               1.291
=============================================================  =========

The trigger time store has its own enables on an ungated clock, so its clock
pins toggle in every cycle. The sample buffers toggle because the idle test
keeps random samples arriving at the full rate while the engines are
disarmed.

4 Run times
===========

The steps took the times below with ``make -j2 idle-power`` on routed
layouts, 59 s in all.

=================================  ======  ==========
Step                               Idle    Workload
=================================  ======  ==========
bench run for the window           3 s     6 s
bench run with the dump            3 s     24 s
dump size                          81 MB   206 MB
power in the router                7 s     21 s
contributors and ratio             8 s
=================================  ======  ==========

5 Damaged inputs
================

``make idle-power-faults`` copies the reports and checks that the script
fails on them. With the idle and workload activity swapped it reported::

    idle 117.968 mW, workload 8.325 mW, ratio 1417.01% (limit 15%)
    IDLE POWER FAIL: ratio 1417.01% over 15%, not listed as idle_power

With the count of pins read from the dump taken out of the workload's
activity report it stopped with::

    idle_power: build/power/faults/uncounted.annotation.txt lacks the vcd or unannotated count

A workload dump read once by hand under the wrong scope gave 3,356 of
387,535 pins and ``IDLE POWER FAIL: only 0.9% of the pins have workload
activity from the dump``. A pending list that names ``idle_power`` while the
ratio holds gave ``IDLE POWER FAIL: idle_power is listed ..., but the ratio
holds``.

6 Notes
=======

The simulation has no delays, so glitches are not counted. The simulator's
random two-state start is marked as a trial in its release. An idle run
from X, made once by hand, gave idle standard-cell power 0.02% below the
random start. The workload dump held 6,003 ``clk`` edges over its window,
where the period of 9.259 ns gives 6,002.

Not checked: other corners, the scan mode, and the idle ratio with the
sample stream stopped. The SRAM figure is the estimate, not a measurement.
``make idle-power`` is not part of CI.
