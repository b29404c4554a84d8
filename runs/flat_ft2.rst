.. ============================================================================
.. flat_ft2.rst: flat port budgets by interface group
.. ============================================================================

=============================================
Run FT2: flat port budgets by interface group
=============================================

1 Run
=====

``make flat-timing`` with the flat check of commit 8249c75 on the routed
build of run R4: the six sessions (func and scan at ss, tt and ff) on the
router's parasitics of both levels, 4 threads each and two at a time. The
layout was not rebuilt (see section 5 for the one stage that ran again).

2 Interface groups
==================

The engine's ports fall into the eight groups that its constraints name.
They are listed below.

============  ==================================================  =========
Group         Ports                                               Direction
============  ==================================================  =========
events        ``evt_valid``, ``evt_events[*]``                    in
register bus  ``reg_write``, ``reg_read``, ``reg_addr[*]``,       in
              ``reg_wdata[*]``
reset         ``rst_n``                                           in
arm in        ``xarm_arm``, ``xarm_disarm``                       in
read data     ``eng_rdata[*]``, ``eng_rvalid``                    out
arm out       ``eng_arm_out``, ``eng_armed``                      out
trigger       ``eng_trigger``                                     out
test          ``scan_en``, ``test_mode``, ``scan_in[*]``;         in; out
              ``scan_out[*]``
============  ==================================================  =========

The session checks that the groups name exactly the ports of the engine's
port budgets and hold every engine pin but the clock once. For each engine
and group it gives the latest and the earliest top-side port delay, with
the start and end point of the path, and judges them as the per-engine
figures are judged. A group without a path stops the session.

The late limit binds at the slow corner and the early one at the fast
corner, so the table takes the late figure at ss and the early one at ff.
``scripts/budget_table.py`` stops if a figure at tt lies outside them,
which none did in this run.

3 Results
=========

The table below was printed by ``scripts/budget_table.py build/flat`` from
the sessions of this run. Each cell holds the late figure at ss and the
early one at ff in ns, and a figure over budget is set in bold.

============  =================  =================  =================  =================  ==============  ==============  ==============  ==============
Interface     func, budget 5.5 ns                                                         scan, budget 30 ns
------------  --------------------------------------------------------------------------  --------------------------------------------------------------
group         u_engine0          u_engine1          u_engine2          u_engine3          u_engine0       u_engine1       u_engine2       u_engine3
============  =================  =================  =================  =================  ==============  ==============  ==============  ==============
events        1.974 / 0.240      1.270 / 0.209      1.226 / 0.188      1.333 / 0.221      1.974 / 0.240   1.270 / 0.209   1.226 / 0.188   1.333 / 0.221
register bus  **5.998** / 0.412  **5.969** / 0.338  5.283 / 0.324      3.406 / 0.374      5.998 / 0.412   5.969 / 0.338   5.283 / 0.324   3.406 / 0.374
reset         4.608 / 1.229      3.383 / 0.893      4.520 / 1.187      5.330 / 1.500      unclocked       unclocked       unclocked       unclocked
arm in        2.113 / 0.502      1.737 / 0.422      1.273 / 0.316      2.538 / 0.523      2.113 / 0.502   1.737 / 0.422   1.273 / 0.316   2.538 / 0.523
read data     5.017 / 0.556      4.828 / 0.522      4.356 / 0.652      5.437 / 0.706      5.017 / 0.556   4.828 / 0.522   4.356 / 0.652   5.437 / 0.706
arm out       4.445 / 0.437      4.903 / 0.447      4.623 / 0.429      4.729 / 0.437      4.445 / 0.437   4.903 / 0.447   4.623 / 0.429   4.729 / 0.437
trigger       **5.667** / 0.389  **5.699** / 0.396  **5.639** / 0.452  **5.770** / 0.690  5.667 / 0.389   5.699 / 0.396   5.639 / 0.452   5.770 / 0.690
test          3.057 / 0.244      3.106 / 0.339      3.730 / 0.283      3.774 / 0.311      11.206 / 0.244  11.254 / 0.339  11.878 / 0.283  11.922 / 0.311
============  =================  =================  =================  =================  ==============  ==============  ==============  ==============

In function two groups are over budget. The register bus into the two
southern engines is late on the write data from the register block, and
the trigger is late out of every engine into the report unit's timestamp
register (``trig_timestamp``). The session's lines for them are::

    u_engine0  register_bus     44     5.998     1.311  FAIL
                 late   u_regs.data[7]$_DFFE_PP_ -> u_engine0/reg_wdata_q[7]$_DFF_P_
    u_engine3  trigger           1     5.770     1.732  FAIL
                 late   u_engine3/u_seq.eng_trigger$_SDFF_PP0_ -> u_report.trig_timestamp[38]$_DFFE_PP0P_

Read data comes nearest among the rest (5.437 ns out of ``u_engine3``),
and every early figure is at least 0.188 ns. In scan shift every clocked
group is within 30 ns. The test group reaches 11.9 ns there because the
top gives ``scan_in`` a fifth of the 50 ns shift period.

In scan mode the top's test mode selects the raw ``rst_n`` for the
engines' reset, so those paths are under the top's path delay exception
(50 ns, no hold check) and have no clock to count a port delay from. The
session marks the group unclocked and gives the slack instead, +43.498 to
+45.516 ns at ss::

    u_engine3  reset             1         -         -  unclocked
                 path delay exception, slack 43.498 ns  rst_n -> u_engine3/rst_n_q$_DFF_P_

4 Damaged input
===============

``make flat-timing-faults`` copies the six results of the run, puts
``tests/cases/flat_func_ss_no_reset.txt`` (the func ss result without the
reset line of ``u_engine2``) in place of one, and requires the table script
to fail. It did::

    budget_table: build/flat/faults/table/func_ss/result.txt: no reset line for u_engine2

A missing session and a number written with a comma stopped it as well::

    budget_table: no session scan tt: .../scan_tt/result.txt is missing
    budget_table: .../scan_ss/result.txt:5: line not understood: 'group scan ss u_engine0 arm_in 30.000 2,113 ...'

5 Open and not checked
======================

The budgets of the register bus and the trigger stay open in
``signoff/pending``. Timed on the sign-off command's parasitics (run FT3,
``clock_figures.rst``), the register bus reaches 6.117 ns, read data out of
``u_engine3`` goes over as well (5.644 ns), and the trigger out of
``u_engine0`` comes within budget (5.356 ns).

The reset group has no budget judged in scan mode. The engine's own
constraints give ``rst_n`` a clocked input delay in scan mode too, which
the top does not hold it to.

The copied build made the partition's GDS again, because the files of a
fresh check-out are newer than the cached result, and the new GDS differs
in its time stamp. Its content stamp therefore ran the top's final stage
once (8 s). That stage gave R4's netlist, parasitics, DEF and database
byte for byte, so every figure here is on R4's layout.
