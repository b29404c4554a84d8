.. ============================================================================
.. bench_t4.rst: ECO 2 testbench on the patched RTL
.. ============================================================================

=========================================
Run T4: the ECO 2 testbench
=========================================

1 Change
========

``eco/eco2/tb.patch`` (commit 7e0e79b) gives the reference model
``TRIGGERED`` and ``SEEN`` as interface.rst section 6.1 defines them, so it
predicts ``STATUS[11:8]`` at every read of every run, and adds the test
``acknowledge`` to the ECO 1 entry of ``tb/bench.json``
(``+test=reports,triggered,acknowledge``), so the sign-off command still
runs 12 runs. The ``STATUS`` watch of ``make bench-eco2``
(``tb/trg_status_tb.sv``, bound into ``trg_regs``) also checks the clear
strobe, ``SEEN`` and the flag against their events in every cycle, the read
rules, and that a trigger which no read has returned is never cleared.

The parts of ``acknowledge`` and what each covers are listed below. Every
case is checked against the model and against a value written in the test.

===============================  ==============================================
Part                             Cases
===============================  ==============================================
``clears_alone_and_together``    a clear of each flag alone and of all four, a
                                 clear written before any read, each engine
                                 triggered again after the read and before the
                                 clear
``clear_around_trigger``         a clear written at each cycle around a
                                 trigger; the watch shows triggers at the
                                 clear edge and two edges to either side
``rearm_before_clear``           a re-arm from ``arm_in`` and a new trigger at
                                 34 offsets between the firmware's read and
                                 the clear edge (finding M1); the watch shows
                                 every edge from the read to two past the
                                 clear edge hit
``arming_near_read_and_clear``   a clear and an arming at one edge, reads at
                                 the arming edge
``reads_straight_after_clears``  a ``STATUS`` read issued right after the write
                                 response, and a write and a read presented in
                                 the same cycle
``writes_that_keep_flags``       ``STATUS`` writes with bits 11:8 zero and
                                 other bits set, ``ARM``, ``DISARM``, holes,
                                 read-only registers, byte strobes
``port_reset_in_clear``          ``axi_rst_n`` at 32 offsets of a ``STATUS``
                                 write, before the handshake, after it and
                                 after the response
random phase                     400 ``STATUS`` reads and writes among engines
                                 that re-arm one another
===============================  ==============================================

2 Results
=========

On the patched RTL (dev build of commit 7e0e79b's files):

=====================================================  ============================
Run                                                    Result
=====================================================  ============================
``make bench-eco2`` (every run with the watch)         12 of 12 pass
``make bench-sim-eco2`` (the simulator)                12 of 12 pass
sign-off ``lock,design,bench,coverage``                PASS, bench 16/16, lines
                                                       100% (497), branches 96.5%
                                                       (219 of 227)
sign-off ``mutants``                                   30/30 (one more proved
                                                       equivalent) and 20/20
``make bench-eco2-faults``                             5 variants fail both benches,
                                                       1 the watched bench alone,
                                                       2 neither (listed)
=====================================================  ============================

The eight wrong variants and their first failures are in
``tests/cases/eco2/README.rst``. Two cannot be seen by any run, and one only
by the watch, because ``SEEN`` is low at every edge that registers a
trigger (an arming clears it, and no read can return the flag between the
arming and the trigger) and a read and a clear never fall on one edge. The
set-wins rule at the clear edge and the trigger term of ``SEEN`` therefore
never act in the design as built; the watch's every-cycle check that no
unread trigger is cleared guards the property that they stand for. The
sign-off command proved its mutant of ``SEEN``'s arm and clear term
equivalent for the same reason. Run R11 repeats the sign-off command's
bench, coverage, gate simulation and mutation checks on the whole build.

3 Not shown
===========

* The clear edge is known to the watched bench only. The sign-off bench
  runs the same sweeps but cannot show where the clear landed, so a change
  in the crossing delay would be flagged by ``make bench-eco2`` alone.
* In the M1 sweep 28 of 34 offsets are judged by the test's own expected
  value and the rest by the model. With ``axi_rst_n`` between the handshake
  and the response the test accepts either outcome and the model decides.
* The model states the read rule as "a trigger that no read has returned",
  not through ``SEEN``, which is still close to the table it checks.
* The watch reads ``trg_regs`` signals by name (``clear``, ``seen``,
  ``start``, ``write``, ``address``, ``data``, ``short_access``).
* The watch's checks for unknown values never fire in two-state Verilator.
* The random ``STATUS`` phase uses one seed, and the older random runs
  never write ``STATUS`` bits 11:8.
* A ``STATUS`` read whose response ``axi_rst_n`` cuts off still marks its
  flags as read (interface.rst section 4.3). No run covers it.
