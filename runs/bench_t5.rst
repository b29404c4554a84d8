.. ============================================================================
.. bench_t5.rst: the grade's released testbench
.. ============================================================================

=========================================
Run T5: the grade's released testbench
=========================================

1 Change
========

``grade/g125/tb.patch`` (commit 460b7bc, unchanged since) adds the cases of
the grade bench to five released runs of the locked bench, after their
released tests (specification.rst section 15.10). It creates
``tb/trg_tb_grade.svh``, adds the include and one call to
``tb/trg_tb.sv``, and appends ``+grade=...`` to five runs of
``tb/bench.json``. The runs and what each adds are listed below, with the
cycles and register accesses that the added cases take.

======================================================  =============  =================
Run                                                     Cases          Cycles / accesses
======================================================  =============  =================
``+test=idle +grade=reads``                             reads          105,836 / 6,005
``+test=rearm +grade=ranges,edges``                     ranges, edges  11,000 / 438
``+test=arm_paths +grade=actions``                      actions        77,964 / 4,573
``+test=flags +grade=limits``                           limits         75,732 / 3,516
``+test=reports,triggered,acknowledge +grade=reports``  reports        57,442 / 24
======================================================  =============  =================

2 Results
=========

Run T5 is the work on commits dea04b0 to 460b7bc in a build of its own,
with the sign-off command's function checks (``--only
lock,design,bench,coverage`` and ``--only mutants``) at both grade levels
on the synthesized netlists, no layout built. The bench check passed at
both levels, 12 of 12 runs in about 25 s in all (40 s limit), and
coverage stayed at 100% of lines and 95.7% of branches at the top (100%
at the partition). With the ECO 2 watch the locked bench took 20.0 s and
the extended one 28.4 s in Verilator, and 11 s and 16 s in the simulator.
The five extended runs also passed on both synthesized netlists in the
simulator from random starts 1, 2 and 3 and from all ones. The final
netlists were first run in run R13 (gatesim passed at both levels).

The mutation draw, read from the command's note on the design's own bench
and from ``mutants.csv``, caught 28 of 30 and 20 of 20 at the top and 29
of 30 and 20 of 20 at the partition by the released bench alone. The three
survivors of run V7 were caught by ``arm_paths +grade=actions``,
``flags +grade=limits`` and ``rearm +grade=ranges,edges``. The command
refuses ``--release`` with ``--only``, so the release figures come from
runs V8 and V9 (27 of 30 at the top, see ``release_1_4.rst``).

The additivity check (``scripts/check_bench_additive.py``) passed on the
patch and failed, with the expected message, on each of its twelve damaged
copies in ``tests/cases/g125_bench/``. One run of the extended bench on the
16 wrong variants of ``tests/cases/g125/``, in the simulator outside
``make``, failed the same 14 that the grade bench fails.

3 Not done
==========

``bench.json`` keeps the locked ``"seconds": 16``, which the patch may
not change, against about 25 s of runs. The wrong-variant run of the
extended bench is not a make target.
