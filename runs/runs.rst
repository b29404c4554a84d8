.. ============================================================================
.. runs.rst: table of layout runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too. Slack is
the worst at placement with ideal clocks, setup at ss 1.60 V 100 C and hold at
ff 1.95 V -40 C, with 0.3 ns and 0.05 ns of uncertainty and 5% OCV. Area is
the standard-cell area by the plan's measure (taps in, fill out). Overflow
and DRC are not judged before routing.

======  ============  ==========  ==========  =======  =======  ========  =====  ==========  =====================
Run     Commit        Level       Stage       WNS ns   TNS ns   Hold ns   Ovf.   Area um2    Record
======  ============  ==========  ==========  =======  =======  ========  =====  ==========  =====================
F1      before        trg_top     place       -0.47    n/a      n/a       n/a    n/a         top_fences.rst
        5564f29
S1      5564f29       trg_engine  place       0.923    0.000    0.040     n/a    224,111     sizing.rst
S1      5564f29       trg_top     place       1.135    0.000    0.086     n/a    214,401     sizing.rst
S2      5564f29,      trg_engine  place       0.820    n/a      n/a       n/a    n/a         sizing.rst
        11 pairs
S2      5564f29,      trg_top     place       1.236    n/a      n/a       n/a    n/a         sizing.rst
        11 pairs
P1      df6f62f       trg_engine  place       0.741    0.000    0.040     n/a    190,785     place_p1.rst
P1      df6f62f       trg_top     place       1.484    0.000    0.116     n/a    215,958     place_p1.rst
======  ============  ==========  ==========  =======  =======  ========  =====  ==========  =====================
