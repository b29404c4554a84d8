.. ============================================================================
.. ir_drop_ir1.rst: IR drop fed at the chip's connections
.. ============================================================================

=======================================================
Runs IR1 and IR2: IR drop fed at the chip's connections
=======================================================

1 Cause and fix
===============

Up to run R4 the sign-off command fed each supply net over all of its block
pins, which are the top's met5 straps along their whole length and the
partition's met4 straps along theirs. No point of either grid was then far
from a supply, and the figures (0.047% top, 0.004% partition) did not
describe the subsystem in a chip.

The configurations now include the feed points that
``scripts/power_sources.py`` writes from the routed layout. The top is fed
at both ends of its 31 full-length met5 straps of each net, and the
partition only where the top's met5 straps via down to its met4 straps
(doc/integration.rst section 6). Each engine is crossed at other heights,
so the partition was run once for each of its four positions.

Runs IR1 and IR2 used the routed layout of run R4, copied into the build
folder unchanged (every stage stamp matched commit d138c2a), with
``signoff run ... --only ir -j 4``. The IR check runs the power check that
it needs, so each run took 2 to 3 minutes.

2 Results at the sign-off power
===============================

Run IR1 is commit d138c2a as it stands, with the commands of ``make ir-top``
(in ``build/signoff/top_ir``) and ``make ir-engine ir-positions`` (in
``build/signoff/engine_ir`` and ``build/signoff/engine_ir.u_engine0`` to
``u_engine3``). The top drew 56.3 mW, with 5 mW added for each SRAM and each
engine at the 0.914 mW of the partition's own workload run. The command
reported::

    PASS  ir           2 of 2 items passed, 139 s
            note: static, with ideal supplies: VGND at the 62 points of power.sources; VPWR at the 62 points of power.sources

    drop/VGND 0.20528 % (at most 2), 3.69 mV at u_word.macro[3].u_sram.u_macro (1209.57, 806.83)
    drop/VPWR 0.20344 % (at most 2), 3.66 mV at u_word.macro[5].u_sram.u_macro (1209.57, 1310.53)

The drops of both levels are compared with run R4 below. The partition's
figure is the worst of its four positions.

==============  ======  ====================  =====================  =====
Level           Rail    R4, every strap fed   IR1, feed points       Limit
==============  ======  ====================  =====================  =====
``trg_top``     VPWR    0.046% (0.835 mV)     0.203% (3.66 mV)       2%
``trg_top``     VGND    0.047% (0.84 mV)      0.205% (3.69 mV)       2%
``trg_engine``  VPWR    0.0040% (0.072 mV)    0.0043% (0.077 mV)     1%
``trg_engine``  VGND    0.0017% (0.031 mV)    0.0019% (0.035 mV)     1%
both levels     VPWR    0.050%                0.208%                 3%
both levels     VGND    0.048%                0.207%                 3%
==============  ======  ====================  =====================  =====

The top's worst points are SRAMs in the east column of the bank, about
1200 um from the west edge. The partition's are cells at its west and east
edges, up to 112 um along the met1 rails from the nearest strap of their
net, so where the feed points lie along the straps changes the figure by
at most 6% from one position to another.

The four positions of the partition gave the figures below. The generator
takes ``u_engine0`` into the sign-off configuration, because its met4
straps run farthest from a feed point (66.2 um). It is not the measured
worst, which is ``u_engine3`` on VPWR and ``u_engine1`` on VGND, though
all four lie within 0.0002% of one another.

============  ==========  ==========  =======================
Position      VPWR        VGND        Longest met4 run (um)
============  ==========  ==========  =======================
u_engine0     0.00422%    0.00183%    39.00 VPWR, 66.20 VGND
u_engine1     0.00411%    0.00194%    48.52 VPWR, 56.68 VGND
u_engine2     0.00417%    0.00194%    64.84 VPWR, 40.36 VGND
u_engine3     0.00428%    0.00183%    58.04 VPWR, 47.16 VGND
============  ==========  ==========  =======================

3 Results at full load
======================

The sign-off power is the average over the whole workload run of 756 us,
of which the full-load part (703.7 to 731.5 us, the bench's
``workload_start_ns`` and ``workload_end_ns``) is under 4%. Run IR2 repeated
the IR check on that window alone, from copies of the two configurations
with ``[power] from_ns`` and ``to_ns`` set to those figures. The partition
was run at ``u_engine0`` only and drew 21.3 mW, and the top was run with
``macro_mw.trg_engine = 21.3`` so that its grid carries each engine at that
power. The copies are not committed, and the folders are
``build/signoff/top_ir.window_engines`` and
``build/signoff/engine_ir.window``.

The figures at full load are listed below.

==============  ======  ==================  ==================  =====
Level           Rail    IR1, whole run      IR2, full load      Limit
==============  ======  ==================  ==================  =====
``trg_top``     VPWR    0.203% (56.3 mW)    0.524% (205 mW)     2%
``trg_top``     VGND    0.205%              0.547%              2%
``trg_engine``  VPWR    0.0043% (0.91 mW)   0.105% (21.3 mW)    1%
``trg_engine``  VGND    0.0019%             0.045%              1%
both levels     VPWR    0.208%              0.629%              3%
both levels     VGND    0.207%              0.592%              3%
==============  ======  ==================  ==================  =====

The same window with the engines left at their whole-run power gave 0.444%
on both top rails (124 mW, ``build/signoff/top_ir.window``).

4 Damaged inputs
================

``make power-sources-faults`` passes the cut-down layouts in
``tests/cases/power_sources`` and requires the generator to fail on each
damaged copy. It printed::

    power_sources: ERROR: tests/cases/power_sources/trg_top_unreadable.def: special net VGND: unreadable point at '( 2811980 ) NEW met5'
    power_sources: ERROR: tests/cases/power_sources/trg_top_short_straps.def: no feed point on VPWR
    power_sources: ERROR: tests/cases/power_sources/trg_top_shorted.def: VPWR point (6.66, 362.44) is on a met5 wire of VGND too
    power_sources: ERROR: tests/cases/power_sources/trg_top.def: VGND via at (2627.42, 498.44) over u_engine0 lands on no met4 strap of VGND in tests/cases/power_sources/trg_engine_moved_strap.def

The generator takes its points from the wires themselves, so no damaged
layout makes a point fall off its own net's wire. That test stays in the
generator as a guard and is not seen to fail.

5 Open points
=============

* The sign-off figures are at the whole-run average power. Full load gives
  about 2.7 times the top's drop and 25 times the partition's (run IR2).
  Both stay within their limits, but the configurations do not set the
  window yet, and a whole sign-off with it would change the recorded power
  figures.
* The partition's sign-off configuration takes ``u_engine0``, whose drop is
  not the worst. ``make ir-positions`` gives the worst, and IR2 ran
  ``u_engine0`` only.
* The drop in the chip's grid up to the strap ends is not included, and the
  SRAM power is the 5 mW estimate.
* Current density is not judged by the command, and no check of the
  project reads its ``ir/NET.current.csv``.
* The ``grid`` check, which also reads ``power.sources``, passed at both
  levels with the feed points (``--only grid``, in
  ``build/signoff/engine_grid`` and ``build/signoff/top_grid``). No whole
  sign-off was run with them.
