.. ============================================================================
.. budgets_b5.rst: partition budgets carried in the engine's timing view
.. ============================================================================

==================================================
Runs B5 to B7: budgets in the view, and the ECO
==================================================

1 Question
==========

Seen flat at ss, the top's side of the partition's ports took up to
5.998 ns in and 5.770 ns out against the 5.5 ns budget (run R4). Bounds
by ``set_max_delay`` held the inputs (run B3c), but an output bound could
not be given a value that the timer counts the way the budget does (runs
B1, B2). The runs asked whether a view whose arcs carry the budget holds
every port in the top's ordinary setup repair.

2 Method
========

``scripts/budget_view.py`` writes a copy of the engine's slow view in which
each budgeted input's setup and each output's clock-to-output arc are
raised, table by table, to what leaves the top its 5.5 ns, counted from the
engine's insertion delay. For the view of this layout:

.. code-block:: text

    budget_view: build/trg_engine/budget_ss.lib, 192 setup and 72 output tables raised, 0 kept;
    setup 2.078 ns, clock to output 4.610 ns

The top's layout reads this copy at ss. Sign-off and the flat check read
the plain views. The test ports keep their own 30 ns shift budget and are
left as they are. The engine's read-data and arm pins were moved to its
west edge beside the spine, as in B3c, so only ``eng_trigger`` leaves on
the east edge for the report unit.

3 Runs
======

Each run started from the engine's floorplan on commit 7ddd771's tree with
the change. The top-side figures are the worst late port delays of the
flat check at ss in func mode, with the engines' routed netlists and
parasitics.

=====  ===========================================  =========  =========  ==========  =========  ==========
Run    Change                                       Worst in   Worst out  Flat skew   Top setup  Worst clock
                                                    (ns)       (ns)       ss (ns)     ss (ns)    pin, tt (ps)
=====  ===========================================  =========  =========  ==========  =========  ==========
R4     none                                         5.998      5.770      0.417       +0.195     145.3
B5     budget view, west pins, R4's tree            4.320      4.446      0.305       +0.639     460 (engine
                                                                                                 clock pins)
B6     B5 with the tree of run C3                   4.607      4.258      0.587       +0.486     242 (engine
                                                                                                 clock pins)
B7     B6, engine clock gates kept, ECO stage       4.218      4.057      0.431       +0.945     115.7
=====  ===========================================  =========  =========  ==========  =========  ==========

Top setup is the flow's own figure against the budget view, R4's is the
sign-off command's. Clock-pin slew counts every clock pin of the top, the
engines' clock pins and clock gates included. The flat worst setup slack
stayed +0.160 ns in all three, inside the engine (its read-back mux).

4 Diagnosis
===========

The budget view worked at once. Every boundary of the four engines met
its budget with 0.9 ns or more to spare, and the top's repair closed with
positive slack against the raised arcs.

B5 and B6 each left the engines' clock pins slow. The tree builder had
resized the engines' clock gates from sdlclkp_4 to sdlclkp_1 (B5, as in
R5) or sdlclkp_2 (B6), and those pins came out at 0.46 and 0.24 ns at tt.
B7 keeps the gates at the drive that the RTL gives them, and adds the ECO
stage (``flow/trg_top/eco.tcl``), which reads the routed database with its
parasitics at ss, tt and ff, sizes up the driver of every clock pin over
135 ps at tt and repairs setup or hold misses. On B7 it found nothing to
do:

.. code-block:: text

    before: setup 0.948 ns at ss, hold 0.111 ns at ff, 0 clock pins over 135 ps at tt
    cells changed: 0

On B6's database, as a trial, it sized up two leaf buffers (clkbuf_8 to
clkbuf_16) in front of the clock pins of two engine clock gates, at 168
and 174 ps, and the router's checker found no marker after the rerouting.

5 Decision
==========

B7 was committed (378795e). The flat_timing row left signoff/pending, and
the layout went to a whole sign-off (run R6).
