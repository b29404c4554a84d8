.. ============================================================================
.. g125_mutant6.rst: grade top mutant 6 in runs R13 and V9
.. ============================================================================

==============================================
Mutant 6 of the grade top in runs R13 and V9
==============================================

1 Reading
=========

Mutant 6 of the ``trg_top_g125`` draw holds bit 3 of ``arm_request |
clear`` at 0 in the next value of ``u_regs.seen`` (``trg_regs.v`` line 295
of the patched sources), so that an arming or a clear of engine 3 no longer
drops its ``SEEN`` bit. The whole sign-off run of R13 counted it as
equivalent, and release run V9 on the same build counted it as a survivor.
Both rows of ``mutants/mutants.csv`` name the same place and change::

    R13  6,all,equivalent,,"...trg_regs.v:295: bit 3 of 'arm_request | clear' stuck at 0 in '~(arm_request | clear)', in the logic of u_regs.seen (Yosys's $not, pin A, bit 3 of 4)"
    V9   6,all,survived,,"...trg_regs.v:295: bit 3 of 'arm_request | clear' stuck at 0 in '~(arm_request | clear)', in the logic of u_regs.seen (Yosys's $not, pin A, bit 3 of 4)"

The folders read are ``build/signoff/trg_top_g125/mutants`` and
``build/signoff/release_trg_top_g125/mutants`` of the R13 build.

2 Cause
=======

No run catches the mutant in either folder. The last run of each passed
(``runs/6.log``): the grade bench's ``test=reads`` in R13, and the released
bench's ``test=idle,grade=reads`` in V9. The verdict therefore comes from
the sign-off command's proof that the mutant changes no output. The
command allows each attempt a fixed CPU time (``prlimit --cpu=35`` for the
sequential prover in ``spread6.log.cmd``), and a mutant whose proof is
still undecided is a survivor (``signoff help function``, section
mutants).

The combinational check finds a difference at once (R13's
``proofs/proof6.log``: ``SATISFIABLE Time = 0.02 sec``), so the proof is a
sequential one over the register file's state. In R13 the prover closed it
at frame 12, and the strict form of the same proof closed too::

    spread6.log:         Invariant F[11] : 306 clauses with 0 flops (out of 15190) (cex = 0, ave = 154.10)
                         Property proved.  Time =    21.83 sec
    spread6_strict.log:  Property proved.  Time =     6.68 sec

In V9 the same command on the same mutant had reached frame 18 with no
verdict when its log stops, and the second attempt (``proof6.log.cmd``,
``prlimit --cpu=20``) left an empty ``proof6.log``::

    spread6.log:  18 : 0 4 3 3 1 1 5 16 28 27 11 3 2 3 74 189 76 153 1476   144  1078  26.96 sec

The verdict of V9 is thus a proof that ran out of time, not a case that
the bench misses. Both runs drew the same mutants 0 to 29 and control
mutants 90 to 109. R13 drew mutants 30 and 31 in place of the equivalent 6
and 16, and V9 drew mutant 30 in place of 16 alone.

=============================  =========================  ==========================
Item                           R13, whole run             V9, release run
=============================  =========================  ==========================
benches that ran mutant 6      released, clock-gate,      released
                               grade
mutant 6 caught                no                         no
prover on mutant 6             proved, 21.83 s            no verdict at 26.96 s
strict form                    proved, 6.68 s             not run
second attempt                 not run                    empty log
verdict of mutant 6            equivalent                 survived
draw ``all``                   30 of 30 caught, 2 proved  27 of 30 caught, 1 proved
                               equivalent                 equivalent
=============================  =========================  ==========================

The two prover runs on mutant 6 part at their first printed frame (frame 9
at 0.53 s in R13, frame 11 at 0.40 s in V9), although the model that both
start from was written with the same log hash (``spread.log``: ``Logfile
hash: c322ea5a26``). The command does not keep the mutant's own model
(``spread6.blif``), so the reports do not show why the two searches differ.
V9 started at 23:01:56, while R13's ``make handoff`` was still writing
views (until 23:04:40), and it ran slower on identical work: the model
common to all mutants took 16.01 s against 11.77 s, and mutant 16's proof
reached the same invariant (``Invariant F[5] : 106 clauses``) in 8.70 s
against 6.13 s.

3 What follows
==============

Nothing in the design, the bench or the flow. R13's proof shows that the
mutant changes no output, so no test can catch it. V9's verdict stands as
the release verdict (27 of 30 against the 26 that a release takes), and
release 1.4 stays signed off.

Because the prover alone took 21.83 s of its 35 s of CPU time on mutant 6
in R13, a later release run of the grade top can count it either way. The
top's release draw is one mutant above its bar, so a release run should be
made with no other build on the machine, and a survivor on that line of
``trg_regs.v`` read as this record reads it.

4 Not checked
=============

The prover was not run again on mutant 6, since the sign-off command's
proofs are its own. Whether V9's search would have closed with more time
is not known.
