.. ============================================================================
.. mutants_m3.rst: trg_regs in the mutation draw
.. ============================================================================

============================================
Runs M3 to M5: trg_regs in the mutation draw
============================================

1 Runs
======

Each run is ``signoff run signoff/trg_top.toml --only mutants`` on commit
4dff8dd, with the tree changed as listed below.

===  =============================================  ========================
Run  Tree                                           Result
===  =============================================  ========================
M3   as committed, ``trg_regs`` kept                28 of 30, 20 of 20
M4   ``trg_regs`` in the draw                       fails with no mutant on
M5   ``trg_regs`` in the draw, ``ARM_SOURCE``       28 of 30, 20 of 20
     write changed as in section 3.2
===  =============================================  ========================

2 Cause
=======

In run M4, 11 of the 12 runs fail before any mutant is drawn, and only run
idle passes. Two of the failures are::

    BENCH FAIL workload: cycle 79041 (731849.299 ns): read to 0x0018:
      response 0 data 0x00000001, model allows 0/0x0000000f@79032
    BENCH FAIL tables: cycle 163383 (1512771.877 ns): read to 0x0024:
      response 0 data 0x00000000, model allows 0/0x000000d6@163374

The failure is not a race, and the clock gates take no part in it. For the
mutant build the top is flattened in Yosys and written back as Verilog. The
byte-lane write of ``ARM_SOURCE`` (``rtl/trg_regs.v`` line 186)::

    source[8*global_word[1:0] +: 8] <= data[7:0];

becomes a mask shift and a data shift. The data shift is written as an
indexed part-select of the 8-bit data whose base is negative for lanes 1 to
3 (lines 15792 and 15802 of the run's ``mutants/mutated.v``)::

    assign _04811_ = - { _10874_[1:0], 3'h0 };
    assign _04822_ = _37350_[$signed(_04811_) +: 32];

IEEE 1800 (11.5.1) reads the in-range bits of a partly out-of-range select
and gives x for the others, so the byte lands in its lane. Verilator 5.046
reads the select as if its base were 0, and warns at that line
(``%Warning-SELRANGE ... Extracting 32 bits from only 8 bit number``, the
only warning of the build). The byte therefore stays in lane 0, the lane
mask keeps only the addressed lane, and a write to bytes 1 to 3 stores
zero. Those bytes hold the arm sources of engines 1 to 3, which then never
arm. The other 267 indexed part-selects of the flattened top have a
zero-extended base and are read correctly.

The evidence is listed below.

* A small case of the same select gives ``000000d6`` for every lane
  in Verilator, and ``xxxxd6xx`` for lane 1 in the simulator and in Icarus
  Verilog.
* Probes in a copy of the run's build show ``source_write`` high at each
  edge of the global registers' gated clock, with address 0x09 and data
  0x635db3d6, and the next value of ``source`` as 0x000000c8, so byte 1 is
  not written. The registers on the gated clock take the values from
  before the edge.
* With line 15802 replaced by ``{24'h0, _37350_} << {_10874_[1:0], 3'h0}``
  in that copy, all 12 runs pass in Verilator. The simulator passes runs
  workload and tables on the unchanged netlist.

The bisection of run M1 found the right module, but its reading as a race
with the clock gates was wrong.

3 Remedy
========

3.1 Configuration
-----------------

The remedy is a change to the RTL, which is frozen (``rtl_freeze.rst``).
``trg_regs`` therefore stays kept in ``signoff/trg_top.toml``, and its
written reason now gives the cause above.

3.2 Proposed RTL change
-----------------------

Constant lane indices give the flattened netlist no variable part-select.
The write in ``trg_regs`` becomes::

    if (source_write) begin
        case (global_word[1:0])
            2'd0: source[7:0]   <= data[7:0];
            2'd1: source[15:8]  <= data[7:0];
            2'd2: source[23:16] <= data[7:0];
            2'd3: source[31:24] <= data[7:0];
        endcase
    end

Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proves
the changed module equal to the committed one, 337 of 337 cells, and fails
on a copy that writes lane 3 to bits 23:16. With the change in the tree,
run M5, ``make bench``, ``make bench-sim`` and ``signoff run --only
bench,coverage`` of the top pass.

4 Results
=========

The runs compare as follows.

============================  ===========  ===============  ===========
Figure                        M3 (kept)    M4 (in draw)     M5 (case)
============================  ===========  ===============  ===========
no-mutant runs passing        12 of 12     1 of 12          12 of 12
mutants in ``trg_regs``       0            not drawn        2, caught
all draw                      28 of 30     not run          28 of 30
control draw                  20 of 20     not run          20 of 20
============================  ===========  ===============  ===========

M3 and M5 leave the same two survivors as run M2. Both hold an engine's
clock gate open. Run M2 read them as changing no output, which no check has
proved, and no test was added for them here.

============================================  =======================  ========
Survivor                                      Place                    Number
============================================  =======================  ========
``!started`` stuck at 0 in ``engine_enable``  ``trg_top.v`` 137        M3 7,
                                                                       M5 7
SCE pin of ``u_gate_engine0`` inverted        ``trg_clock_gate.v`` 16  M3 11,
                                                                       M5 12
============================================  =======================  ========

5 Not checked
=============

The Verilator behaviour was seen in version 5.046 only. The proposed
change was not taken through synthesis, layout, netlist equivalence or
gate-level simulation, and the engine level was not rerun because none of
its files changed.

6 Decision
==========

The change of section 3.2 was taken into the RTL after the freeze, with
the failing runs of M4 as its reason (``rtl_freeze.rst``), and the keep of
``trg_regs`` left ``signoff/trg_top.toml``. The whole flow, the equivalence
of the routed netlist and the sign-off run on it are those of run R7.
