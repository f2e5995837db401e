release-13: releases 2.2, 3.2 and 4.2, signed off level by level in a working build
===================================================================================

The three new tops of r22-build-1 and the unchanged partitions were signed off under the release bars, one whole ``signoff run`` at a time, in a build folder that was empty at the start of the session (``build`` linked to a cache folder). The layouts are those of commit 7f8861c. The L's and the rectangle's tops were built again from the route stage at that commit and gave the same final DEFs byte for byte. The partitions' DEFs equal releases 2.0's and 3.1's. The record rows of the three tops were written before, by runs with ``--record`` on the checks whose figures move (placement, size, routing, slack, exceptions, constraints and power), and committed in f7f3eef. No ``make signoff`` from a fresh clone was run, so these are the sign-offs of the levels and not the clean run that the release notes ask of a release. The project's own checks, the hand-offs and the pictures ran by their make targets in the same build, on the same files.

============================================== ======= ================================================================
Step                                           Ended   Outcome
============================================== ======= ================================================================
``signoff/pvpu_part.toml --release``           02:21   SIGNOFF PASS, 29 passed
``signoff/pvpu_part_1352.toml --release``      02:34   SIGNOFF PASS, 29 passed
``signoff/pvpu_top_rect.toml --release``       02:47   SIGNOFF PASS, 30 passed, ``record`` and both goals included
``signoff/pvpu_top.toml --release``            03:00   SIGNOFF PASS, 30 passed
``signoff/pvpu_top_1352.toml --release``       03:14   SIGNOFF PASS, 30 passed
own checks of the rectangle                            all pass, with every planted fault failing as it must;
                                                       ``power-report`` first failed on a port buffer in no unit
                                                       (fixed in 14fb2bf) and passed when run again
own checks of the L at 1228.8 MHz                      all pass, with every planted fault failing as it must
own checks of the L at 1351.68 MHz                     all pass but flat timing: hold at SS -1.8 ps at one endpoint
                                                       (``signoff/pending``)
hand-offs                                              releases 2.2, 3.2 and 4.2 written; views' checks and abstract
                                                       checks pass, and each fails on its planted fault
============================================== ======= ================================================================

Figures
-------

======================================= =================== ==================== ===============
Figure                                  2.2 (L, 1228.8 MHz) 3.2 (L, 1351.68 MHz) 4.2 (rectangle)
======================================= =================== ==================== ===============
top cells of its own, synthesized       12,158              12,099               12,092
top setup at SS (sign-off)              0, a latch borrows  0, a latch borrows   +49.1 ps
top hold at FF (sign-off)               +6.4 ps             +6.9 ps              +6.6 ps
flat setup at SS, edge-triggered        +7.6 ps             +6.7 ps              +20.6 ps
largest lockup latch borrow, flat SS    19.3 ps             48.2 ps              none
flat hold at FF                         +8.1 ps             +8.1 ps              +8.7 ps
flat hold at SS                         +21.5 ps            -1.8 ps              +25.5 ps
window link, worst hop (flat SS)        +211.8 ps           +169.2 ps            +194.8 ps
``win_wrap`` into ``u_part0`` (flat SS) +47.2 ps            +8.1 ps              +190.4 ps
clock skew, port skew at SS (sign-off)  39.2, 11.6 ps       65.4, 16.0 ps        24.1, 10.2 ps
clock slew (sign-off)                   45.7 ps             55.6 ps              38.1 ps
top static drop (sign-off, worst rail)  0.83%               0.89%                1.25%
power over the FIR window, cluster      97.73 mW            104.01 mW            96.70 mW
power goal over the FIR window          188.88 mW           110.65 mW            97.69 mW
power over the whole run, cluster       58.87 mW            59.80 mW             58.24 mW
SLVT share, partition, top, cluster     0%                  2.8%, 1.1%, 2.2%     0%
======================================= =================== ==================== ===============

Against releases 2.0, 3.1 and 4.0 (release-12), the L at 1228.8 MHz lost its setup margin at the top: +40.6 ps at sign-off in release 2.0, 0 now, because two lockup latches before ``u_part2`` borrow. Every edge-triggered path meets, the worst by +7.6 ps in flat timing at ``op_ready``. The rectangle's setup fell from +65.1 to +49.1 ps, and its drop rose from 0.63% to 1.25% of its 2.0% share. The hold gap between the flow and sign-off at the 50 worst FF endpoints is -0.1 to 1.9 ps on the L and 0.0 to 2.2 ps on the rectangle (``make hold-gap``).

Sign-off's last lines
---------------------

::

   SIGNOFF PASS pvpu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvpu_part_1352: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvpu_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pvpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pvpu_top_1352: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flat script's summary of the 1351.68 MHz grade at SS (``build/flat_1352/flat_func_ss.txt``)::

   overall setup 0.0 tns 0.0 hold -1.8 hold_tns -1.8
   edge-triggered setup 6.7 at u_part2/g_lane[0].u_lane/u_scaler.result[22]$_DFF_P_/D; lockup latches setup 0.0, largest borrow 48.2
   result: negative slack

Not run
-------

A clean ``make signoff`` from a fresh clone in this run (release-14 made one afterwards). The 1351.68 MHz grade's flat hold at SS was not repaired (``signoff/pending``, r22-build-1).
