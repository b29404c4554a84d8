.. ============================================================================
.. signoff_r2.rst: first whole sign-off of both levels
.. ============================================================================

=====================================
Run R2: first whole sign-off
=====================================

1 Run
=====

Commit 5505289 (the Makefile's ``signoff`` target followed one commit
later), from an empty build folder: both levels to GDS, the project's own
checks, then ``signoff run`` on ``signoff/trg_engine.toml`` (7 min) and on
``signoff/trg_top.toml`` (about 15 min), in both modes and at the three
corners. The verdict lines are in ``signoff_r2/``.

2 Results
=========

The outcome of each level is listed below.

==========  ======  ==============================================================
Level       Passed  Failed
==========  ======  ==============================================================
trg_engine  26      record
trg_top     26      mutants (25 of 30 caught), structure, levels, record
==========  ======  ==============================================================

DRC, LVS, routing, antennas, the grid, IR drop, slack at every corner and
mode, clocks, crossings, equivalence, gate simulation and coverage pass at
both levels. The main figures are listed below.

=========================  ============  ============
Figure                     trg_engine    trg_top
=========================  ============  ============
setup slack (ns)           +0.429        +0.195
hold slack (ns)            +0.086        +0.125
clock latency (ns)         1.582         4.162
clock skew (ns)            0.048         0.598
clock-pin slew, tt (ps)    109.7         145.3
static IR drop (%)         0.004         0.022
placed cells               19,620        17,449
=========================  ============  ============

The top's clock figures count its own registers only; the flat figures of
both levels are in ``flat_ft1.rst``. The IR drop is fed over every top strap
and, at the top, used the SRAMs' Liberty power alone. The top's
configuration now adds the specification's 5 mW to each SRAM.

3 Causes and fixes
==================

* record: ``runs/signoff.csv`` did not exist. It is written by a run with
  ``--record``.
* structure (top): the scan lockup latch, bit 0 of both AXI responses
  (always 0, since only OKAY and SLVERR are given) and the AXI byte-offset
  and protection inputs, which the register port ignores, were not listed.
  They are now listed with their reasons.
* mutants (top): 25 of 30 caught, one short of the bar. Two survivors hold
  a clock gate's enable on, which no functional test can see. The other
  three need better tests of the first eligible sample per branch, of
  limits with one high bit, and of the action decode on every engine.
* levels (top): follows from the partition's failed record.

The project's own checks in the same run: flat timing failed on the
partition's port budgets (``flat_ft1.rst``) and is listed in
signoff/pending; the idle power ratio was 7.06%.
