.. ============================================================================
.. signoff_r4.rst: whole sign-off of both levels at RTL freeze
.. ============================================================================

=========================================
Run R4: sign-off of both levels at freeze
=========================================

1 Run
=====

Commit afe76f5, from an empty build folder with 4 threads: both levels to
GDS (1 min 49 s), the own checks (2 min), then ``signoff run --record`` on
``signoff/trg_engine.toml`` and on ``signoff/trg_top.toml``, in both modes
and at ss, tt and ff. The layout is the one of run R2. The verdict lines are
in ``signoff_r4/``, and the recorded figures in ``signoff.csv``, which the
sign-off command writes under ``--record``.

2 Results
=========

Both levels gave SIGNOFF PASS: 26 checks at the partition and 29 at the top,
with lock, frozen, rebuilt, faults and record not applicable in this run
(the run was made outside the folder that holds the locked limits, and it
wrote the record). The main figures are listed below.

===========================  ============  ============
Figure                       trg_engine    trg_top
===========================  ============  ============
setup slack (ns)             +0.429        +0.195
hold slack (ns)              +0.086        +0.125
clock latency (ns)           1.582         4.162
clock skew (ns)              0.048         0.598
clock-pin slew, tt (ps)      109.7         145.3
port register skew (ns)      0.024         0.313
static IR drop (%)           0.004         0.047
mutants caught, all          29 of 30      28 of 30
mutants caught, control      20 of 20      20 of 20
placed cells                 19,620        17,449
die area (um2)               367,500       5,961,307
===========================  ============  ============

The top's clock figures count its own registers only. The IR drop is fed
over every top strap and takes 5 mW for each SRAM.

3 Own checks
============

In the same build the project's own checks gave the results listed below.

=====================  =====================================================
Check                  Result
=====================  =====================================================
floorplan              pass, starting utilization 55.15%, die 5.961 mm2
scan chains            pass, 2 and 8 chains, shift simulation through each
reset four-state       pass, no control output unknown after reset
routed slack           pass at both levels
flat timing            open: slack, insertion (4.336 ns) and skew (0.417 ns)
                       pass; partition port budgets missed at ss, up to
                       5.998 ns (signoff/pending)
idle power             pass, 7.06%
=====================  =====================================================

The design is therefore not signed off: the flat port budgets stand open.
