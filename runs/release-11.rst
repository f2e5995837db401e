release-11: releases 2.0 and 3.1, make signoff of both grades from a clean clone
================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-11`` ran on a fresh clone of commit 96a5606 beside the locked limits and testbench, with an empty build folder, from 01:26 to 02:30, and ended with ``== every step passed`` and exit 0. Nothing came from an earlier build. Both grades ran under ``--release``, since ``signoff/pending`` is empty.

=============================================== ========= ================================================================
Step                                            Ended     Outcome
=============================================== ========= ================================================================
1228.8 MHz: partition and top to GDS            01:33     built; the final DEFs equal release-5's byte for byte
``signoff/pvpu_part.toml --release``            01:38     SIGNOFF PASS, 29 passed, ``lock`` and ``record`` included
``signoff/pvpu_top.toml --release``             01:51     SIGNOFF PASS, 30 passed
own checks, power report, whole-run power,      01:57     all pass, each planted fault fails as it must
hold gap, planted faults
``make handoff``                                01:57     release 2.0 written; ``MANIFEST`` names it and both levels'
                                                          ``SIGNOFF PASS`` under the release bars
1351.68 MHz: partition and top to GDS           02:03     built; the final DEFs equal those of release-9 and release-10
``signoff/pvpu_part_1352.toml --release``       02:09     SIGNOFF PASS, 29 passed, ``lock`` and ``record`` included
``signoff/pvpu_top_1352.toml --release``        02:22     SIGNOFF PASS, 30 passed
own checks, power report, whole-run power,      02:29     all pass, each planted fault fails as it must
hold gap, planted faults
``make handoff GRADE=1352``                     02:30     release 3.1 written into ``build/handoff_1352``; the cluster's
                                                          abstract equals release 1.1's
``make abstract-negative``                      02:30     the abstract check fails on a moved pin and a changed size
=============================================== ========= ================================================================

Three runs came before it on the same day. Release-8 (commit a5d6a62) passed the 1228.8 MHz grade and failed the 1351.68 MHz grade on its record, which still held release 3.0's figures, and on four pins over the slew limit at the top, on wires that the recovery stage's slew repair had made (r31-recovery-1). Release-9 (commit 358caa1) passed all four levels, and its own checks of the 1351.68 MHz grade stopped at the power report, which did not know the recovery stage's new buffer by name, so its whole-run power and hold gap did not run. Release-10 (commit 5554ec4) passed every step, but its hand-off of the grade still named release 3.0 in the first line of ``MANIFEST``. Commit 96a5606 changes only that line. Release-9, release-10 and release-11 built the same final DEFs of both grades.

The 1228.8 MHz grade's final DEFs equal release-5's byte for byte (``doc/abstract/release_2.0_defs.sha256``), so its hand-off, release 2.0, was written from this clone, and every sign-off figure of that grade equals release-5's. Its flat timing now reads +20.6 ps of setup at SS and +8.1 ps of hold at FF, with the flat script's corrected extraction (r31-correlation-1).

Release 3.1 against release 3.0
-------------------------------

Release 3.0's column comes from a rebuild of commit 6e0f92d on the same day, whose sign-off gave release-7's figures (22.838 and 105.712 mW, +26.4 and +1.9 ps in the partition, +8.1 ps of hold at the top), with its flat timing run by the corrected script. In the comparison's sources ``build/r30`` is a link, inside this run's build folder, to that rebuild's build folder. Every figure of both columns, item by item, is in ``release-11-compare.rst`` (``scripts/release_compare.py --grades``). The main rows, with the clock figures that the comparison does not hold:

=========================================== ==================== ====================
Figure                                      Release 3.0          Release 3.1
=========================================== ==================== ====================
partition mean insertion at SS, sign-off    204.5 ps             189.5 ps
partition insertion in its view, SS, FF     199.0, 122.4 ps      177.9, 114.0 ps
partition clock cells, port to register     8                    6
top mean insertion at SS (sign-off), FF     307.9, 176.5 ps      280.1, 159.1 ps
top clock cells, port to register           7                    7
clock skew, partition, top                  27.8, 29.5 ps        25.6, 63.0 ps
port skew, partition, top                   17.2, 7.9 ps         14.8, 17.8 ps
clock-tree unit, partition, top             2.776, 2.157 mW      2.394, 1.988 mW
hold buffers, partition, top                1,187, 2,257         1,309, 2,243
repair buffers, partition, top              1,111, 6,115         853, 5,970
flat less alone, partition paths at SS      down to -13.2 ps     within 0.01 ps
recovery margin, setup at SS                25 ps                7 ps
SLVT cells, partition, top                  2,001, 3,858         1,470, 2,064
SLVT share, partition, top, cluster         3.8, 3.1, 3.5%       2.8, 1.6, 2.4%
SLVT leakage, partition, top                15.98, 26.14 uW      12.13, 13.04 uW
power, FIR window, partition, cluster       22.84, 105.71 mW     22.45, 103.69 mW
power, whole run, partition, cluster        12.71, 61.12 mW      12.41, 59.53 mW
energy a cycle outside fixed macro figures  10.98, 52.76 pJ      10.69, 51.26 pJ
partition setup at SS, hold at FF           +26.4, +1.9 ps       +11.1, +5.0 ps
top setup at SS, edge-triggered             +32.4 ps             +3.8 ps
top lockup latch borrow at SS, largest      11.5 ps              30.0 ps
top hold at FF                              +8.1 ps              +4.5 ps
flat, edge-triggered setup SS, hold FF      +21.4, +8.9 ps       +3.8, +4.7 ps
flat, largest latch borrow                  16.8 ps              37.3 ps
placed cells, partition, top                24,318, 21,700       24,119, 21,414
cell area, partition, top                   3,461.3, 3,682.2 um2 3,456.5, 3,622.5 um2
utilization, partition, top                 57.5, 44.3%          57.4, 44.2%
static drop, partition, top                 0.232, 0.988%        0.178, 0.931%
wire length, partition, top                 124,152, 380,809 um  123,793, 378,494 um
=========================================== ==================== ====================

Release 3.0's insertion in the partition's view and the top's mean insertion at FF are the flow's figures (r31-tree-1, and the final clock reports of both rebuilds). Clock cells from port to register count the deepest path. Power by kind and by unit, over the window and the whole run, and the flat timing of both releases are in the comparison file. Sign-off's clock skew figure of the top rose from 29.5 to 63.0 ps while port skew stays within its 37.0 ps limit. The figure is not a launch and capture pair. It is the spread of ``clk`` arrivals over the top's own 5,807 register and latch clock pins, and sign-off's clock items name only the pins of port skew and slew. Its two ends were read from the arrivals that sign-off's timing table lists for every clock pin, in a run of the ``clocks`` check alone on this build (r31-skew-read-1, ``timing/func/SS/sta.tsv``), which gives the same ``clock_skew_ns`` of 0.06296 ns::

   sink    clk    scan_lockup_1_5/CLK                     0.231005
   sink    clk    u_strip3.up_rdata[101]$_DFF_P_/CLK      0.293965
   sink    clk    u_strip3.up_rdata[71]$_DFF_P_/CLK       0.293965

At SS, in ``func`` and ``shift`` alike, the earliest pin is the lockup latch ``scan_lockup_1_5`` at 231.0 ps, one of the six latches at chain entries of ``u_part1`` that arrive between 231.0 and 231.2 ps. The latest are the two read-out registers of strip 3 at 294.0 ps, 13.8 ps after the mean of 280.1 ps. The edge-triggered registers alone spread over 33.3 ps (260.7 to 294.0 ps), so the rise comes from the latches, each of which hangs on its leaf net or on that leaf's parent one buffer earlier (r31-lockup-1). At TT and FF the spread is 55.1 and 51.6 ps, from the same latch to ``u_strip2.bc_coef[4]``.

The partition's tree meets its aims of power (2.394 mW against 2.51 mW), depth (6 levels, as in release 2.0) and skew, and its mean insertion at SS is 2.4 ps over release 2.0's 187.1 ps (r31-tree-1). The margins, leakage and shares are those of r31-recovery-1. The top's hold buffers and the partitions' balance at FF miss their aims (r31-top-tree-1), the partition's hold buffers rose to 1,309, and a lockup latch still borrows, now 30.0 ps (r31-lockup-1). These stay listed in the README. They are not sign-off misses.

The project's own checks of the 1351.68 MHz grade passed at its period: four-state reset of the top and the partition, latency counts (4 and 4 in all partitions), scan shift through the partition's 8 chains and the top's 9, Vt share and utilization, the top's floorplan, the drop across the levels, flat timing in ``func`` and ``shift`` at SS and FF with its check at a period cut by 14%, which fails as it must, the power tables by unit and the power-density picture, the whole-run power, and the hold gap. The flow reads -0.2 to +5.4 ps more hold than sign-off at the top's 50 worst FF endpoints (-0.8 to +4.2 ps in release-7), inside the routed repair's 8 ps margin. Each planted fault failed as it must, and the abstract check passes on the cluster.
