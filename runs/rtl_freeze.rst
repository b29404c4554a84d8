.. ============================================================================
.. rtl_freeze.rst: RTL freeze and the fixed outline
.. ============================================================================

===========================
RTL freeze and the outline
===========================

1 Freeze
========

The RTL is frozen as of commit a6ff48e; the layout changes after it are
recorded in runs R3 and R4. The RTL files last changed in
commit df6f62f (``NUM_PAIRS`` set to 10) and fdf3114 (top-level units); the
changes after them are in the testbench, the constraints and the flow. The
runs before the freeze called for no RTL change: the first whole sign-off
(run R2) failed on no check of the RTL's logic, and the testbench found no
fault in it. Later RTL changes need a reason from a report, a review
finding or a failing test, recorded here.

1.1 Changes after the freeze
----------------------------

The changes are listed below with their reasons.

========  ==================================  ==========================================
Module    Change                              Reason
========  ==================================  ==========================================
trg_regs  The ``ARM_SOURCE`` byte-lane write  Failing test: with ``trg_regs`` in the
          takes a constant lane in each arm   mutation draw, 11 of the 12 runs failed
          of a case on the word address, in   with no mutant on, because the flattened
          place of a part-select with a       netlist's negative part-select base is
          variable base.                      read as 0 by Verilator (runs M3 to M5,
                                              ``mutants_m3.rst``). The change is proved
                                              equal to the frozen module, and the
                                              routed netlist again by the equivalence
                                              check (run R7).
========  ==================================  ==========================================

2 Measured area and outline
===========================

Runs R2 and R4 (commits 5505289 and afe76f5, the same layout) measured the
starting utilization by the plan's measure: the standard cells of both
levels, taps in and fill out, after scan insertion and the first placement,
plus the SRAM macros, over the core. The figures are listed below.

=========================================  ==================
Figure                                     Value
=========================================  ==================
top cells (um2)                            219,518
engine cells, each (um2)                   190,785
cells of both levels (um2)                 982,660
SRAM macros (um2)                          2,276,308
core for exactly 55%, 4:3 (um2)            5,925,396
die for exactly 55%, 5 um margin (um2)     5,974,685
built core (um2)                           5,909,353
built die, 2817.04 x 2116.16 um (um2)      5,961,307
built starting utilization                 55.15%
=========================================  ==================

The built core is sized from the 0.97 mm2 estimate. A core sized from the
measured area (run R3, 0.26% larger) missed the top's clock-pin slew limit
and left an antenna violation, which the built outline does not have (runs
R2 and R4). The outline to be fixed as a limit is therefore the built one,
2817.04 x 2116.16 um (5.961 mm2), at 55.15%. Both are under the 6 mm2 limit.
