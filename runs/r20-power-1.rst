r20-power-1: power recovery of release 2.0, change by change
=============================================================

Release 1.1 took 48.28 mW in each partition and 209.87 mW in the cluster over the FIR window (base11-power-1). The goals of release 2.0 are 90% of those figures, 43.45 and 188.88 mW. Each change below was chosen from that breakdown, estimated by the flow's own power estimate (``make power-estimate``, the bench's ``workload`` run with the stage's netlist, over the same window), and kept only where sign-off's figure confirmed it.

The estimate was calibrated on release 1.1's routed partition: 48.41 mW with the flow's extraction and 48.29 mW with sign-off's SPEF, against sign-off's 48.28 mW. It covers the partition alone, so the top's changes were estimated from the Liberty energy of the pins that they stop and the enables' activity in base11-power-1.

Estimates of the partition's changes
------------------------------------

Three builds of the partition were estimated at placement (ideal clock) and after the clock tree. The first has the folded rounding and saturation and no new gate, the second adds the gates of the register-file macros (G1), and the third is release 2.0 with the register gates as well (G3 to G5). The builds used scratch copies of the project with the other changes taken out, in build folders of their own.

=========================================  ===========  ===========  ===========
Build, estimate in mW with 4 x 2.0 fixed   Placement    Clock tree   Routed
=========================================  ===========  ===========  ===========
no new gate                                45.84        48.32
macro gates (G1)                           20.33        23.14
release 2.0 (G1, G3 to G5)                 19.44        21.34        21.20
=========================================  ===========  ===========  ===========

The macro gates take 25.2 to 25.5 mW off, nearly all of it the macro group (26.97 to 1.47 mW), and the register gates 0.9 mW at placement and 1.8 mW once their share of the tree is counted.

Sign-off of the partition
-------------------------

=================================  ================  ================  ================
Figure (mW over the FIR window)    Release 1.1       Release 2.0       Change
=================================  ================  ================  ================
``power_mw``                       48.28             21.09             -56.3%
clock                              3.13              2.40
sequential                         4.97              4.02
combinational                      5.22              5.20
macro                              34.97             9.47
internal                           34.68             7.90
switching                          5.08              4.66
leakage                            0.53              0.53
whole workload run                 40.01             12.31             -69.2%
=================================  ================  ================  ================

=========================================  ===========  ===========
Unit (mW)                                  Release 1.1  Release 2.0
=========================================  ===========  ===========
register-file macros, clock pins           26.44        0.94
register-file macros, fixed and other      8.53         8.53
register-file interface                    0.99         0.46
adder tree                                 0.35         0.01
clock tree and gates                       3.13         2.40
multiply-accumulate and accumulators       7.89         7.86
window registers and scalers               0.87         0.85
spares                                     0.09         0.04
=========================================  ===========  ===========

The read gates pass 6.5% of the FIR's cycles and the write gates 0.6%, as the enables did in release 1.1. The sample, read-out and adder-tree gates pass 0.6%. Of the partition's 3,049 flip-flops 94.7% are now behind a gate, against 73.3%. The logic alone (all but the macros) falls from 13.31 to 11.62 mW, 12.7%, so the goal would be met without the macro gates as well.

Sign-off of the top
-------------------

=================================  ================  ================  ================
Figure (mW over the FIR window)    Release 1.1       Release 2.0       Change
=================================  ================  ================  ================
``power_mw``                       209.87            97.42             -53.6%
four partitions                    193.12            84.36
the top's own                      16.75             13.06             -22.0%
clock                              2.12              1.82
sequential                         4.28              4.15
combinational                      1.05              1.13
macro, without the partitions      9.29              5.96
internal                           11.58             8.06
switching                          2.51              2.33
leakage                            0.26              0.27
=================================  ================  ================  ================

=========================================  ===========  ===========
Unit of the top (mW)                       Release 1.1  Release 2.0
=========================================  ===========  ===========
coefficient macros, clock pins             6.61         3.28
coefficient store, the rest                2.77         2.77
four strips                                2.83         3.08
final reduction                            0.47         0.12
sequencer and decode                       0.72         0.72
clock tree and gates                       2.12         1.82
repair buffers                             0.87         0.90
FIFOs, window wrap, APB, latches, spares   0.36         0.36
=========================================  ===========  ===========

The gate of the shadow coefficient bank never opened in the FIR window, and that of the active bank passed 99.1% of the cycles. The reduction's gates pass 0.6%. The strips take 0.25 mW more than in release 1.1. Nine registers a strip, clocked in every cycle, now carry the dump bit to the reduction, and the rest of the difference was not traced. Of the top's flip-flops, the FIFOs and the reduction's two stages are gated (the tables give the shares).

Changes and their cost
----------------------

==========================  =========================  =============  ==============  ====================================
Change                      Aimed at                   Estimated      Signed off      Cost
==========================  =========================  =============  ==============  ====================================
G1 macro clock gates        macro clock pins, 26.44    -25.2 (tree)   -25.50          8 ICGx4 (2.4 um2) in each partition;
                            mW a partition                                            the macros' clocks +11 to +14 ps and
                                                                                      -12 ps from the registers' mean at SS
G3 to G5 register gates     interface, adder tree and  -1.8 (tree)    -1.60           5 gates, 2 flip-flops; 128 load
                            their tree, 2.6 mW                                        enables of up_rdata removed
G2 coefficient macro gates  the shadow bank's clock,   -3.3           -3.33           2 ICGx4 at the top
                            3.3 mW of 6.61
G6 reduction gates          final reduction, 0.47 mW   -0.4           -0.35           2 gates, 1 flip-flop, and 9 flip-flops
                                                                                      a strip for the delayed dump bit
strip gates                 strips' copies, about      -2             not kept        the top did not route (r20-build-1)
                            2 mW
==========================  =========================  =============  ==============  ====================================

The partition's cell area is 3,447.3 um2 against release 1.1's 3,474.6, with the new spare plan counted in both. Its setup at SS is +15.2 ps (+14.5 in release 1.1) and its hold at FF +7.9 ps (+10.0).

Not done
--------

* The clock tree's buffer kinds were left as they are. The tree and gates take 2.40 mW of the partition's 21.09, and the goal was met with a wide margin, so no attempt was made.
* No Vt or size recovery was run after routing. Leakage is 0.53 mW in the partition at TT and the partition's setup margin is 15.2 ps, so it could save little.
* Sign-off counts no glitches, and no change here aims at them.

The tables by unit and the clock-gating and activity tables of release 2.0 are ``r20-power-1-part-units.rst``, ``r20-power-1-top-units.rst``, ``r20-power-1-part-activity.rst`` and ``r20-power-1-top-activity.rst``, generated by ``make power-report`` from r20-part-signoff-1 and r20-top-signoff-2. The power-density pictures of the partition are ``pvpu_part_power_1.1.png`` and ``pvpu_part_power_2.0.png``, on one colour scale.
