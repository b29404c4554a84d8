.. ============================================================================
.. rtl_freeze.rst: RTL freeze and the fixed outline
.. ============================================================================

===========================
RTL freeze and the outline
===========================

1 Freeze
========

The RTL is frozen as of commit a6ff48e. The RTL files last changed in
commit df6f62f (``NUM_PAIRS`` set to 10) and fdf3114 (top-level units); the
changes after them are in the testbench, the constraints and the flow. The
runs before the freeze called for no RTL change: the first whole sign-off
(run R2) failed on no check of the RTL's logic, and the testbench found no
fault in it. Later RTL changes need a reason from a report, a review
finding or a failing test, recorded here.

2 Measured area and outline
===========================

Run R3 (commit a6ff48e) measured the starting utilization by the plan's
measure: the standard cells of both levels, taps in and fill out, after scan
insertion and the first placement, plus the SRAM macros, over the core. The
figures are listed below.

=========================================  ==================
Figure                                     Value
=========================================  ==================
top cells (um2)                            222,969
engine cells, each (um2)                   190,785
cells of both levels (um2)                 986,111
SRAM macros (um2)                          2,276,308
core for 55%, 4:3 (um2)                    5,931,671
die for 55%, 5 um margin (um2)             5,980,986
built core (um2)                           5,924,745
built die, 2820.72 x 2118.88 um (um2)      5,976,767
built starting utilization                 55.06%
=========================================  ==================

The built outline is sized from 979,100 um2 of cells (run P1, taken with
the placed abstract of the engine). Placed against the routed engine's
views the top gained about 7,000 um2 of repair cells, which leaves the
built die 0.07% under the exact 55% figure. Both are under the 6 mm2 limit.
The outline to be fixed as a limit is the built one, 2820.72 x 2118.88 um.
