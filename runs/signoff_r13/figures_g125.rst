======================================  ===============================  ===============================
Figure                                  ECO 2                            125 MHz
======================================  ===============================  ===============================
sign-off command                        PASS, 32 passed                  PASS, 30 passed
setup WNS at ss, sign-off (ns)          +0.463                           +0.089
hold WNS at ff, sign-off (ns)           +0.118                           +0.102
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.128 / +0.228
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.110 / +0.102
flat clock insertion, ss (ns)           4.357 / 4.491                    4.695 / 4.900
flat clock skew, ss (ns)                0.490 / 0.561                    0.532 / 0.650
flat clock-pin slew, tt (ps)            124.0 / 129.1                    113.2 / 107.1
top clk register sinks                  3081                             3406
worst top side, func ss (ns)            4.191 / 4.141                    3.833 / 3.810
trigger group, late ss / early ff (ns)  4.191 / 0.416 (4.141 / 0.414)    3.477 / 0.414 (3.465 / 0.450)
trigger to STATUS[11:8], late ss (ns)   3.983 / 3.923                    3.065 / 3.034
idle power ratio                        7.71%                            7.68%
IR VPWR top + engine (%)                0.2136 + 0.0041 = 0.2177         0.2431 + 0.0049 = 0.2480
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2051         0.2442 + 0.0028 = 0.2470
scan chains, own flops 0 to 7           398 398 397 397 397 397 397 397  438 438 438 438 438 438 438 438
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off command's (after the
slash, or in parentheses).
