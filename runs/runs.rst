Natrolite-SNE runs
==================

One row for each run that decided something. Timing is setup at the SS
corner with the constraints of the functional mode. Hold, overflow and DRC
figures stand empty until the clock tree and routing are run.

=====  ==========  =======  ============  ==========  ==============  =====  ========  =======  ================  ====================================
run    commit      LANES    stage         WNS (ps)    TNS (ps)        hold   overflow  DRC      area (um2)        record
=====  ==========  =======  ============  ==========  ==============  =====  ========  =======  ================  ====================================
r01    e0d0bf4     2 and 1  synthesis                                                           19,583, 17,790    r01_first_synthesis.rst
r02    0c116d2     2        placement     -313.6      -418,830                                  16,711            r02_first_placement.rst
r03    a6deb50     1        placement     -306.4      -405,775                                  14,664            r03_one_lane_placement.rst
r04    35a4458     1        placement     -119.7      -33,404                                   15,919            r04_shorter_carries.rst
r05    35a4458     1        routing       -133.6      -45,460         +10    0                                    r05_first_clock_tree_and_route.rst
r06    d7cba91     1        placement     -8.6        -8.6                                      12,613            r06_engine_rework.rst
r07    15faba6     1        routing       -243.8      -115,087        +7.9   0                                    r07_copied_operands.rst
r08    310447a     1        GDS           -49.2       -3,188          -11    0         19,141   12,224            r08_freeze_candidate.rst
r09    99aef25     1        sign-off      -39.2       -863            -14    0         0        13,116            r09_clean_checkout.rst
r10    f533fe3     1        routing       -43.7       -559            -38    0         0                          r10_outline_169_trial.rst
r11    293a15c     1        sign-off      +20.8       0               -4.6   0         0        13,223            r11_closure.rst
r12    b4d600d     1        sign-off      +21.8       0               +5.8   0         0        13,293            r12_hold_closure.rst
r13    c534f16     1        sign-off      +21.8       0               +5.8   0         0        13,293            r13_release.rst
r14    c534f16     1        ECO route                                                  0                          r14_eco_route_cause.rst
r15    c73a806     1        ECO to GRT    -5.2                        +13.4  0                                    r15_eco_global_route.rst
r16    2c626a3     1        ECO routing                                                0                          r16_release_1_2.rst
r17    67e77d9     1        ECO sign-off  +21.8       0               +5.8   0         0        13,299            r17_release_1_2.rst
r18    621269f     1        ECO routing   +21.8       0               +5.8   0         0        13,293            r18_clean_signoff.rst
r19    2ab1422     1        sign-off      +21.8       0               +5.8   0         0        13,299            r19_make_signoff.rst
=====  ==========  =======  ============  ==========  ==============  =====  ========  =======  ================  ====================================
