======================================  ===============================  ===============================
Figure                                  ECO 2                            125 MHz
======================================  ===============================  ===============================
sign-off command                        PASS, 32 passed                  PASS, 30 passed
setup WNS at ss, sign-off (ns)          +0.463                           +0.121
hold WNS at ff, sign-off (ns)           +0.118                           +0.113
flat timing, router / sign-off          PASS / PASS                      PASS / FAIL
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.128 / +0.062
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.113 / +0.113
flat clock insertion, ss (ns)           4.357 / 4.491                    4.690 / 4.892
flat clock skew, ss (ns)                0.490 / 0.561                    0.663 / 0.861
flat clock-pin slew, tt (ps)            124.0 / 129.1                    113.2 / 107.1
top clk register sinks                  3081                             3406
worst top side, func ss (ns)            4.191 / 4.141                    4.026 / 3.969
trigger group, late ss / early ff (ns)  4.191 / 0.416 (4.141 / 0.414)    3.919 / 0.510 (3.843 / 0.522)
trigger to STATUS[11:8], late ss (ns)   3.983 / 3.923                    3.164 / 3.193
idle power ratio                        7.71%                            7.53%
IR VPWR top + engine (%)                0.2136 + 0.0041 = 0.2177         0.2408 + 0.0049 = 0.2457
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2051         0.2459 + 0.0028 = 0.2487
scan chains, own flops 0 to 7           398 398 397 397 397 397 397 397  438 438 438 438 438 438 438 438
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off command's (after the
slash, or in parentheses).
