top-cts-2: clock tree on the partition's final views
====================================================

The partition's final timing views carry its own clock tree, 186 to 210 ps from its ``clk`` pin at SS (at 20 ps of input slew) and 110 to 130 ps at FF, with a clock pin of 2.9 fF. The top's tree takes that insertion into account, so its leaves at the four partition pins arrive about 200 ps before the top's registers at SS.

Built with a skew limit of 20 ps, the tree came out differently from one placement to the next. In one of three builds the registers of ``u_strip2``, ``u_strip3`` and ``win_wrap`` under the notch arrived up to 56 ps after the others (328 to 384 ps at SS). The tree builder reported that it keeps about 40 ps back for routing, which used up the limit. Four variants were built from the same placement, without repair, and compared at SS:

==================================================== ================= ===========
Variant                                              Registers (ps)    Spread (ps)
==================================================== ================= ===========
skew limit 20 ps                                     328.4 to 384.0    55.6
skew limit 40 ps                                     308.5 to 329.2    20.6
skew limit 20 ps, clusters of 20 within 30 um        321.5 to 344.7    23.2
skew limit 40 ps, then evened out to 20 ps           303.3 to 324.4    21.1
==================================================== ================= ===========

The stage now builds to 40 ps and evens the tree out to 20 ps. After repair, at the end of the stage:

========================================= ============ ============
Figure (top-cts-2)                        SS           FF
========================================= ============ ============
top registers' arrival                    285.7-305.3  152.8-178.2
top registers' mean                       295.3        162.6
partitions' registers from the top mean   +4.6 to +8.9 +16.0 to +20.3
coefficient macros from the top mean      +15.8, +21.9 +7.9, +10.8
``pclk`` registers                        112.9-114.0  62.5-63.3
========================================= ============ ============

The partitions' registers are computed as the arrival at the partition pin plus the view's insertion delay. The top's tree scales by 1.82 from FF to SS and the partition's by 1.62, so the two cannot line up at both corners; they sit about 7 ps after the top's mean at SS and 18 ps after it at FF.
