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
and DRC are not judged before routing. Routed slack is from the flow's own
extraction, sign-off slack from the sign-off command's. Run FT3 is the flat
check on the sign-off command's parasitics of run R4. The top's DRC entry
for run R3 counts the antenna violation that sign-off found. Runs ST1 are
the sign-off trials on the run SB1 build, which failed the design check
(engine) and the levels check (top), besides the record that neither had
yet (``b2_sb1.rst`` section 4). Runs ST2 are the sign-off trials with
``--only`` on the run X4 layout of the ECO 2 top: the frozen check failed on
the clock tree's eight new sinks until they were excepted, and every other
check that ran passed (``eco2_x1.rst`` section 4). Runs RE1 and RE2 are
the ECO 3 stages on the routed ECO 2 top (top b2 E3) and the grade's top
(g125 E3), RE1 from the working tree after commit 1506b32; their slack is
the final stage's on the router's extraction (``signoff_r17.rst``). The
first call of run R17 at top b2 E3 gave SIGNOFF FAIL on the LVS and levels
checks alone, because the build held no sign-off report of its partition;
the second call passed.

===  =================  ==========  ========  ======  ======  =======  ========  ===  ========  =================
Run  Commit             Level       Stage     WNS ns  TNS ns  Hold ns  Overflow  DRC  Area um2  Record
===  =================  ==========  ========  ======  ======  =======  ========  ===  ========  =================
F1   before 5564f29     trg_top     place     -0.47   n/a     n/a      n/a       n/a  n/a       top_fences.rst
S1   5564f29            trg_engine  place     0.923   0.000   0.040    n/a       n/a  224,111   sizing.rst
S1   5564f29            trg_top     place     1.135   0.000   0.086    n/a       n/a  214,401   sizing.rst
S2   5564f29, 11 pairs  trg_engine  place     0.820   n/a     n/a      n/a       n/a  n/a       sizing.rst
S2   5564f29, 11 pairs  trg_top     place     1.236   n/a     n/a      n/a       n/a  n/a       sizing.rst
P1   df6f62f            trg_engine  place     0.741   0.000   0.040    n/a       n/a  190,785   place_p1.rst
P1   df6f62f            trg_top     place     1.484   0.000   0.116    n/a       n/a  215,958   place_p1.rst
R1   40bf094            trg_engine  route     0.283   0.000   0.084    0         0    n/a       route_r1.rst
R1   40bf094            trg_top     route     0.327   0.000   0.124    0         0    n/a       route_r1.rst
FT1  40bf094            both, flat  route     0.283   0.000   0.126    n/a       n/a  n/a       flat_ft1.rst
I1   a236deb            both        route     n/a     n/a     n/a      n/a       n/a  n/a       idle_power.rst
R2   5505289            trg_engine  sign-off  0.429   n/a     0.086    0         0    189,902   signoff_r2.rst
R2   5505289            trg_top     sign-off  0.195   n/a     0.125    0         0    202,737   signoff_r2.rst
R3   a6ff48e            trg_engine  sign-off  0.429   n/a     0.086    0         0    189,902   signoff_r3.rst
R3   a6ff48e            trg_top     sign-off  n/a     n/a     n/a      0         1    n/a       signoff_r3.rst
R4   afe76f5            trg_engine  sign-off  0.429   n/a     0.086    0         0    189,902   signoff_r4.rst
R4   afe76f5            trg_top     sign-off  0.195   n/a     0.125    0         0    202,737   signoff_r4.rst
B1   0bac0bd+           both, flat  route     -0.218  -1.918  0.053    0         0    n/a       budgets_b1.rst
B2   0bac0bd+           both, flat  route     -0.605  -6.952  0.082    0         0    n/a       budgets_b1.rst
B3   4b9896f+           both, flat  route     0.160   0.000   0.116    0         0    n/a       budgets_b1.rst
R5   5c779e5            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r5.rst
R5   5c779e5            trg_top     sign-off  0.683   n/a     0.113    0         0    n/a       signoff_r5.rst
M1   a236deb+           both        RTL       n/a     n/a     n/a      n/a       n/a  n/a       mutants_m1.rst
M2   0e2a7d1            both        RTL       n/a     n/a     n/a      n/a       n/a  n/a       mutants_m1.rst
B4   5c779e5+           both, flat  route     0.160   0.000   0.117    0         0    n/a       signoff_r5.rst
C1   4dff8dd+           trg_top     route     0.076   0.000   0.123    0         0    n/a       clock_tree_c1.rst
C2   4dff8dd+           trg_top     route     0.043   0.000   0.123    0         0    n/a       clock_tree_c1.rst
C3   4dff8dd+           trg_top     route     0.630   0.000   0.091    0         0    n/a       clock_tree_c1.rst
B5   7ddd771+           both, flat  route     0.160   0.000   0.458    0         0    n/a       budgets_b5.rst
B6   7ddd771+           both, flat  route     0.160   0.000   0.541    0         0    n/a       budgets_b5.rst
B7   7ddd771+           both, flat  route     0.160   0.000   0.560    0         0    n/a       budgets_b5.rst
M3   4dff8dd            trg_top     RTL       n/a     n/a     n/a      n/a       n/a  n/a       mutants_m3.rst
M4   4dff8dd+           trg_top     RTL       n/a     n/a     n/a      n/a       n/a  n/a       mutants_m3.rst
M5   4dff8dd+           trg_top     RTL       n/a     n/a     n/a      n/a       n/a  n/a       mutants_m3.rst
FT2  8249c75, R4        both, flat  route     0.283   0.000   0.126    n/a       n/a  n/a       flat_ft2.rst
FT3  8249c75, R4        both, flat  sign-off  0.196   0.000   0.124    n/a       n/a  n/a       clock_figures.rst
R6   02c9b28            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r6.rst
R6   02c9b28            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r6.rst
IR1  d138c2a            both        IR drop   n/a     n/a     n/a      n/a       n/a  n/a       ir_drop_ir1.rst
IR2  d138c2a+           both        IR drop   n/a     n/a     n/a      n/a       n/a  n/a       ir_drop_ir1.rst
T1   610121c            trg_top     RTL       n/a     n/a     n/a      n/a       n/a  n/a       bench_t1.rst
R7   902c4a2            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r7.rst
R7   902c4a2            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r7.rst
V1   713b59d, R7        trg_engine  release   0.329   n/a     0.087    0         0    188,645   release_1_0.rst
V1   713b59d, R7        trg_top     release   1.089   n/a     0.111    0         0    204,780   release_1_0.rst
T2   09c99ef            ECO 1       RTL       n/a     n/a     n/a      n/a       n/a  n/a       bench_t2.rst
R8   7126116            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r8.rst
R8   7126116            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r8.rst
R8   7126116            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r8.rst
V2   726cdf9, R8        trg_engine  release   0.329   n/a     0.087    0         0    188,645   release_1_1.rst
V2   726cdf9, R8        trg_top     release   1.089   n/a     0.111    0         0    204,780   release_1_1.rst
V2   726cdf9, R8        ECO 1 top   release   0.724   n/a     0.111    0         0    205,058   release_1_1.rst
T3   e71a758            both        RTL       n/a     n/a     n/a      n/a       n/a  n/a       bench_t3.rst
R9   b7e7aba            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r9.rst
R9   b7e7aba            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r9.rst
R9   b7e7aba            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r9.rst
V3   30d26a6, R9        trg_engine  release   0.329   n/a     0.087    0         0    188,645   release_1_1_1.rst
V3   30d26a6, R9        trg_top     release   1.089   n/a     0.111    0         0    204,780   release_1_1_1.rst
V3   30d26a6, R9        ECO 1 top   release   0.724   n/a     0.111    0         0    205,058   release_1_1_1.rst
SB1  e7aa09a            engine b2   route     0.220   0.000   0.090    0         0    n/a       b2_sb1.rst
SB1  e7aa09a            top b2      route     0.427   0.000   0.111    0         0    n/a       b2_sb1.rst
ST1  e7aa09a+           engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   b2_sb1.rst
ST1  e7aa09a+           top b2      sign-off  n/a     n/a     n/a      0         0    n/a       b2_sb1.rst
SB2  7ca4e04            top b2      route     0.735   0.000   0.123    0         0    n/a       b2_sb1.rst
R10  04b03b3            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r10.rst
R10  04b03b3            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r10.rst
R10  04b03b3            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r10.rst
R10  04b03b3            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r10.rst
R10  04b03b3            top b2      sign-off  0.787   n/a     0.118    0         0    226,081   signoff_r10.rst
V4   2519182, R10       engine b2   release   0.402   n/a     0.089    0         0    193,913   release_1_2.rst
V4   2519182, R10       top b2      release   0.787   n/a     0.118    0         0    226,081   release_1_2.rst
T4   7e0e79b            ECO 2 top   RTL       n/a     n/a     n/a      n/a       n/a  n/a       bench_t4.rst
ST2  7206963            ECO 2 top   sign-off  0.463   n/a     0.118    0         0    n/a       eco2_x1.rst
R11  ac7ee87            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r11.rst
R11  ac7ee87            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r11.rst
R11  ac7ee87            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r11.rst
R11  ac7ee87            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r11.rst
R11  ac7ee87            top b2      sign-off  0.787   n/a     0.118    0         0    226,081   signoff_r11.rst
R11  ac7ee87            ECO 2 top   sign-off  0.463   n/a     0.118    0         0    226,081   signoff_r11.rst
V5   ac7ee87+, R11      ECO 2 top   release   0.463   n/a     0.118    0         0    226,081   release_1_3.rst
R12  f8f4cf8            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r12.rst
R12  f8f4cf8            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r12.rst
R12  f8f4cf8            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r12.rst
R12  f8f4cf8            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r12.rst
R12  f8f4cf8            top b2      sign-off  0.787   n/a     0.118    0         0    226,081   signoff_r12.rst
R12  f8f4cf8            ECO 2 top   sign-off  0.463   n/a     0.118    0         0    226,081   signoff_r12.rst
R12  f8f4cf8            g125 eng.   sign-off  0.228   n/a     0.128    0         0    214,082   signoff_r12.rst
R12  f8f4cf8            g125 top    sign-off  0.121   n/a     0.113    0         0    246,390   signoff_r12.rst
V6   f8f4cf8+, R12      g125 eng.   release   0.228   n/a     0.128    0         0    214,082   release_1_4.rst
V7   f8f4cf8+, R12      g125 top    release   0.121   n/a     0.113    0         0    246,390   release_1_4.rst
R13  c42381c            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r13.rst
R13  c42381c            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r13.rst
R13  c42381c            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r13.rst
R13  c42381c            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r13.rst
R13  c42381c            top b2      sign-off  0.787   n/a     0.118    0         0    226,081   signoff_r13.rst
R13  c42381c            ECO 2 top   sign-off  0.463   n/a     0.118    0         0    226,081   signoff_r13.rst
R13  c42381c            g125 eng.   sign-off  0.228   n/a     0.128    0         0    214,082   signoff_r13.rst
R13  c42381c            g125 top    sign-off  0.089   n/a     0.102    0         0    246,758   signoff_r13.rst
V8   c42381c, R13       g125 eng.   release   0.228   n/a     0.128    0         0    214,082   release_1_4.rst
V9   f0064a0, R13       g125 top    release   0.089   n/a     0.102    0         0    246,758   release_1_4.rst
R14  d62191b            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r14.rst
R14  d62191b            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r14.rst
R14  d62191b            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r14.rst
R14  d62191b            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r14.rst
R14  d62191b            top b2      sign-off  0.787   n/a     0.118    0         0    226,081   signoff_r14.rst
R14  d62191b            ECO 2 top   sign-off  0.463   n/a     0.118    0         0    226,081   signoff_r14.rst
R14  d62191b            g125 eng.   sign-off  0.228   n/a     0.128    0         0    214,082   signoff_r14.rst
R14  d62191b            g125 top    sign-off  0.089   n/a     0.102    0         0    246,758   signoff_r14.rst
R14  130b432            engine b3   sign-off  0.468   n/a     0.099    0         0    193,547   signoff_r14.rst
R14  130b432            top b3      sign-off  0.563   n/a     0.102    0         0    220,480   signoff_r14.rst
V10  130b432, R14       engine b3   release   0.468   n/a     0.099    0         0    193,547   release_1_5.rst
V11  130b432, R14       top b3      release   0.563   n/a     0.102    0         0    220,480   release_1_5.rst
R15  d4a4f0c            trg_engine  sign-off  0.329   n/a     0.087    0         0    188,645   signoff_r15.rst
R15  d4a4f0c            trg_top     sign-off  1.089   n/a     0.111    0         0    204,780   signoff_r15.rst
R15  d4a4f0c            ECO 1 top   sign-off  0.724   n/a     0.111    0         0    205,058   signoff_r15.rst
R15  d4a4f0c            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r15.rst
R15  d4a4f0c            top b2      sign-off  0.787   n/a     0.118    0         0    226,081   signoff_r15.rst
R15  d4a4f0c            ECO 2 top   sign-off  0.463   n/a     0.118    0         0    226,081   signoff_r15.rst
R15  d4a4f0c            g125 eng.   sign-off  0.228   n/a     0.128    0         0    214,082   signoff_r15.rst
R15  d4a4f0c            g125 top    sign-off  0.089   n/a     0.102    0         0    246,758   signoff_r15.rst
R15  d4a4f0c            engine b3   sign-off  0.468   n/a     0.099    0         0    193,547   signoff_r15.rst
R15  d4a4f0c            top b3      sign-off  0.563   n/a     0.102    0         0    220,480   signoff_r15.rst
V12  d4a4f0c, R15       engine b3   release   0.468   n/a     0.099    0         0    193,547   release_1_5.rst
V13  d4a4f0c, R15       top b3      release   0.563   n/a     0.102    0         0    220,480   release_1_5.rst
R16  104ada4            engine b3   sign-off  0.468   n/a     0.099    0         0    193,547   signoff_r16.rst
R16  104ada4            top b3      sign-off  0.791   n/a     0.085    0         0    214,946   signoff_r16.rst
V14  588199b, R16       top b3      release   0.791   n/a     0.085    0         0    214,946   release_1_5.rst
RE1  1506b32 + tree     top b2 E3   route     0.325   0.000   0.123    n/a       0    226,081   signoff_r17.rst
RE1  1506b32 + tree     g125 E3     route     -0.016  -0.016  0.113    n/a       0    246,758   signoff_r17.rst
RE2  a055494            top b2 E3   route     0.326   0.000   0.123    n/a       0    226,081   signoff_r17.rst
RE2  a055494            g125 E3     route     0.086   0.000   0.113    n/a       0    246,758   signoff_r17.rst
R17  104ada4            engine b3   sign-off  0.468   n/a     0.099    0         0    193,547   signoff_r17.rst
R17  104ada4            top b3      sign-off  0.791   n/a     0.085    0         0    214,946   signoff_r17.rst
R17  d4a4f0c            engine b2   sign-off  0.402   n/a     0.089    0         0    193,913   signoff_r17.rst
R17  d4a4f0c            g125 eng.   sign-off  0.228   n/a     0.128    0         0    214,082   signoff_r17.rst
R17  a055494, 1st call  top b2 E3   sign-off  0.459   n/a     0.118    0         0    226,081   signoff_r17.rst
R17  a055494            top b2 E3   sign-off  0.459   n/a     0.118    0         0    226,081   signoff_r17.rst
R17  a055494            g125 E3     sign-off  0.089   n/a     0.102    0         0    246,758   signoff_r17.rst
V15  b68a6f1, R17       top b2 E3   release   0.459   n/a     0.118    0         0    226,081   signoff_r17.rst
V16  b68a6f1, R17       g125 E3     release   0.089   n/a     0.102    0         0    246,758   signoff_r17.rst
===  =================  ==========  ========  ======  ======  =======  ========  ===  ========  =================

The ECO runs on the routed 1.0 top are listed below with the size of the
change. Slack is the stage's own at the end of the run (router's
extraction), and nets rerouted are those of ``scripts/eco_changes.py``, with
the sign-off command's count in parentheses where it ran. Up to run R8 the
script also counted ten nets that the router had only written in another
order (``eco1_e1.rst`` section 6).

===  ========  ======  =======  ===  =====  ====  =====  ==========  ==============
Run  Commit    WNS ns  Hold ns  DRC  Cells  Fill  Moved  Nets        Record
                                     added  out          rerouted
===  ========  ======  =======  ===  =====  ====  =====  ==========  ==============
E1   draft     0.448   0.111    0    26     60    0      n/a         eco1_e1.rst
E2   5cca109   0.590   0.111    0    27     62    0      n/a         eco1_e1.rst
E3   bef7a65+  0.590   0.111    0    27     62    0      332 (322)   eco1_e1.rst
E3s  bef7a65+  n/a     n/a      n/a  0      0     0      n/a         eco1_e1.rst
E4   520a1c9   0.590   0.111    0    27     62    0      332 (322)   eco1_e1.rst
R8   7126116   0.590   0.111    0    27     62    0      332 (322)   signoff_r8.rst
R9   b7e7aba   0.590   0.111    0    27     62    0      322 (322)   signoff_r9.rst
R10  04b03b3   0.590   0.111    0    27     62    0      322 (322)   signoff_r10.rst
R11  ac7ee87   0.590   0.111    0    27     62    0      322 (322)   signoff_r11.rst
===  ========  ======  =======  ===  =====  ====  =====  ==========  ==============

The runs of the metal-only ECO 2 on the routed second-base top are listed
below. Slack is the stage's own (router's extraction), with the sign-off
command's in parentheses where it ran. Slew is the worst transition of the
design against the 1.5 ns limit, spares the spare cells used, pins the pins
of start cells moved, and nets the nets routed again, with the sign-off
command's count in parentheses. No run added, removed, moved or resized a
cell.

===  ========  ========  ========  =======  ======  ====  ==========  ===============
Run  Commit    WNS ns    Hold ns   Slew ns  Spares  Pins  Nets        Record
                                                          rerouted
===  ========  ========  ========  =======  ======  ====  ==========  ===============
X1   draft     -2.220    0.123     2.60     41      12    103         eco2_x1.rst
X2   draft     -0.967    0.123     1.66     59      12    n/a         eco2_x1.rst
X3   draft     0.306     0.123     2.22     56      12    n/a         eco2_x1.rst
X4   7206963   0.330     0.123     < 1.5    60      12    124 (124)   eco2_x1.rst
               (+0.463)  (+0.118)
X4b  draft     0.179     n/a       < 1.5    60      12    n/a         eco2_x1.rst
R11  ac7ee87   0.330     0.123     < 1.5    60      12    124 (124)   signoff_r11.rst
               (+0.463)  (+0.118)
===  ========  ========  ========  =======  ======  ====  ==========  ===============

The runs of the 125 MHz speed grade (``trg_engine_g125``, ``trg_top_g125``)
are listed below. Placed is the worst placed slack over the path classes of
the level (``flow/classes.tcl``), routed the worst over the same classes on
the router's extraction of the final layout, flat the flat check's setup at ss and hold at ff
on the router's extraction, and sign-off the sign-off command's setup and
hold. Run LK1 tried the lock check with trial rows in ``tb/pending``.

====  =======  ======  ======  ======  ===============  ===============  =================
Run   Commit   Level   Placed  Routed  Flat             Sign-off         Record
====  =======  ======  ======  ======  ===============  ===============  =================
GT1   df88a39  engine  +0.374  -0.073  -0.073 / +0.105  n/a              g125_timing.rst
GT1   df88a39  top     +0.688  +0.129  as above         n/a              g125_timing.rst
GT1b  462c373  engine  +0.374  +0.106  n/a              n/a              g125_timing.rst
GS1   462c373  engine  n/a     n/a     n/a              +0.251 / +0.125  g125_timing.rst
GS1   462c373  top     n/a     n/a     n/a              antenna fails    g125_timing.rst
GS2   ae35539  top     n/a     n/a     n/a              antenna passes   g125_timing.rst
GA1   ae35539  top     +0.810  +0.097  n/a              n/a              g125_timing.rst
GA2   2a5fe4d  engine  +0.577  +0.128  -0.643 / -0.089  n/a              g125_timing.rst
GA2   2a5fe4d  top     +0.797  -0.088  as above         n/a              g125_timing.rst
GA3   71c4c8e  top     +0.797  +0.108  -0.001 / +0.115  n/a              g125_timing.rst
GA4   2a5fe4d  engine  +0.577  +0.128  +0.128 / +0.113  n/a              g125_timing.rst
GA4   2a5fe4d  top     +0.797  +0.215  as above         n/a              g125_timing.rst
GS3   a7c37b5  engine  n/a     n/a     n/a              +0.228 / +0.128  g125_timing.rst
GS3   a7c37b5  top     n/a     n/a     n/a              +0.121 / +0.113  g125_timing.rst
LK1   d7cde8e  lock    n/a     n/a     n/a              lock passes      design_review.rst
SK1   4feb402  top     +0.782  +0.086  +0.128 / +0.110  +0.089 / +0.102  g125_skew.rst
T5    460b7bc  bench   n/a     n/a     n/a              28/30, 29/30     bench_t5.rst
====  =======  ======  ======  ======  ===============  ===============  =================

The runs of the third base (``trg_engine_b3``, ``trg_top_b3``) are listed
below. Placed is the worst placed slack over the path classes of the level,
routed the stage's own setup and hold at the end of the final stage on the
router's extraction, overflow the tracks over the released reserves at
global routing, and sign-off the sign-off command's setup and hold. Run BS1
is the sign-off command on run B3T's layouts in the development build,
without ``--record``. Runs RM1 and RM2 lay out the tops with the reset
patch, the grade's top (g125) among them in RM1; RM1's sign-off figures
are from ``--only slack,electrical`` and RM2's are those of run R16.

====  =======  ======  ======  ===============  ========  ===============  ==============
Run   Commit   Level   Placed  Routed           Overflow  Sign-off         Record
====  =======  ======  ======  ===============  ========  ===============  ==============
B3T   6d6e0bc  engine  +0.702  +0.286 / +0.081  0         n/a              b3_trial.rst
B3T   6d6e0bc  top     +1.113  +0.733 / +0.077  44        n/a              b3_trial.rst
B3T   d62191b  engine  +0.853  +0.257 / +0.085  0         n/a              b3_trial.rst
B3T   d62191b  top     +1.069  +0.500 / +0.109  0         n/a              b3_trial.rst
BS1   6d6e0bc  engine  n/a     n/a              n/a       +0.228 / +0.098  b3_trial.rst
BS1   6d6e0bc  top     n/a     n/a              n/a       +0.618 / +0.076  b3_trial.rst
BS2   d62191b  top     n/a     n/a              n/a       antenna fails    b3_trial.rst
BS2   130b432  top     n/a     +0.500 / +0.109  0         antenna passes   b3_trial.rst
RM1   d90e6c8  top     +1.011  +0.199 / +0.064  11        +0.791 / +0.073  signoff_r16.rst
RM1   d90e6c8  g125    +0.201  -0.000 / +0.118  n/a       +0.051 / +0.080  signoff_r16.rst
RM2   104ada4  top     +1.011  +0.577 / +0.064  11        +0.791 / +0.085  signoff_r16.rst
====  =======  ======  ======  ===============  ========  ===============  ==============
