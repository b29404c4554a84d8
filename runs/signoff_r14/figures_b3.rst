======================================  ===============================  ===============================
Figure                                  release 1.3                      third base
======================================  ===============================  ===============================
sign-off command                        PASS, 32 passed                  PASS, 30 passed
setup WNS at ss, sign-off (ns)          +0.463                           +0.563
hold WNS at ff, sign-off (ns)           +0.118                           +0.102
flat timing, router / sign-off          PASS / PASS                      PASS / PASS
flat setup WNS, func ss (ns)            +0.220 / +0.401                  +0.257 / +0.467
flat hold WNS, worst (ns)               +0.122 / +0.117                  +0.106 / +0.102
flat clock insertion, ss (ns)           4.357 / 4.491                    5.356 / 5.578
flat clock skew, ss (ns)                0.490 / 0.561                    0.422 / 0.473
flat clock-pin slew, tt (ps)            124.0 / 129.1                    115.0 / 110.5
top clk register sinks                  3081                             3081
worst top side, func ss (ns)            4.191 / 4.141                    4.571 / 4.556
trigger group, late ss / early ff (ns)  4.191 / 0.416 (4.141 / 0.414)    4.209 / 0.351 (4.063 / 0.336)
trigger to STATUS[11:8], late ss (ns)   3.983 / 3.923                    3.750 / 3.703
idle power ratio                        7.71%                            7.65%
IR VPWR top + engine (%)                0.2136 + 0.0041 = 0.2177         0.1922 + 0.0037 = 0.1959
IR VGND top + engine (%)                0.2033 + 0.0017 = 0.2051         0.1900 + 0.0028 = 0.1928
scan chains, own flops 0 to 7           398 398 397 397 397 397 397 397  398 398 397 397 397 397 397 397
======================================  ===============================  ===============================

Flat figures are on the router's extraction, then on the sign-off command's (after the
slash, or in parentheses).
