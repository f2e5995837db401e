r31-recovery-1: threshold and size recovery after routing, 1351.68 MHz grade
============================================================================

In the 1351.68 MHz grade, timing repair may swap cells to SLVT, and a recovery stage after routing swaps back each SLVT cell whose output keeps the recovery margins at the flow's own extraction (``flow/common/vt_recover.tcl``). Release 3.0 ran it in the partition only, with a setup margin of 25 ps that rested on a misread flat figure. Clock cells and the cells of paths to and from the ports keep their threshold, since the first set the skew and the second share their slack with the level above.

Margins
-------

r31-correlation-1 found the cause of the 12 ps between flat timing and the partition alone in the flat script's extraction, and fixed it. The setup margin is now 7 ps at SS, the repair's own 5 ps and 2 ps for the fill placed afterwards, and the hold margin stays 8 ps at FF. The top's stage keeps the same setup margin and its routed repair's hold margin of 8 ps. The top's own timing read 31.0 ps of edge-triggered setup at SS in release 3.0, where sign-off read 32.4 ps, so sign-off reads no less than the flow there either.

Threshold recovery at the top
-----------------------------

``flow/top/recover.tcl`` runs after the top's routing in the grade with SLVT, as the partition's stage does, and ``flow/top.mk`` takes the final views from it. It extracts the routed top, reads the constraints again on that extraction so that the port budgets count from the register nearest the mean arrival there, and calls the same procedure. A trial on release 3.0's routed top with the first version of the procedure left one pin at 355 ps of slew against the 320 ps limit, since a slower flavour also gives a slower edge. The procedure now also keeps every pin of the recovered cell's output net within 90% of the slew limit.

``test_mode`` is held at 0 by case analysis in the flow's constraints, which leaves its nets without a slew, so that check passed every cell there. The stage frees ``test_mode`` while it recovers and checks slew. On the grade's routed top one net of ``test_mode`` was over the limit before any recovery: ``load_slew13789`` (``BUFx2``) at the inner corner, x = 149 um, drove 81.7 um to ``load_slew10462`` in the channel east of ``u_part2``, 40 fF of wire, and sign-off read 416 ps against the 320 ps limit. The wire crosses the strip above ``u_part2``, and the strips are regions of their own cells, so no buffer of the top may stand on the way.

A first version of the stage repaired slew with the tool's ``repair_design`` at a 10% margin and routed the changed nets again. It cleared that pin, but put its buffers at the drivers, in the channels, and their new wires across the strip left four pins over the limit at sign-off, up to 367 ps at ``load_slew16158/A`` (release-8, whose top failed ``electrical`` on them). The stage now splits each net over the limit on its own extraction with one ``BUFx4f`` half way from the driver to the farthest load, in the band of the strips and inside that strip's region, and routes the changed nets again. On this release's top it split the one net, the router left no violation in one call, and sign-off's ``electrical`` check passes.

Size recovery
-------------

The tool's own recovery after routing gave nothing at these margins. ``repair_routed_timing -recover`` acts only when the worst slack is over the margin by 1% of the period, and ``repair_timing -recover_power`` resized no cell with the partition's worst slack under the margin. A procedure of the same kind as the threshold recovery was therefore written and tried. It stepped each cell with slack to the next smaller drive of its own function and threshold, no wider, while its output, its drivers, the slew on its net and the load limits held, inside an incremental global route, and then routed the changed nets again. Figures are from the flow's own extraction, with power at TT over the workload window (in a working build that was not kept):

============================ ======= ============= ============= ==================
Trial, at 25 ps and 8 ps     Resized Power, TT     Leakage at SS Worst setup at SS
============================ ======= ============= ============= ==================
partition, routed            0       15.008 mW     0.742 mW      16.9 ps
partition, thresholds        0       14.952 mW     0.698 mW      16.9 ps
partition, then sizes        439     14.936 mW     0.697 mW      16.3 ps
top, routed                  0       12.147 mW     0.456 mW      0.0 ps, latch
top, thresholds              0       12.021 mW     0.361 mW      0.0 ps, latch
top, then sizes              2,119   11.938 mW     0.355 mW      0.0 ps, latch
============================ ======= ============= ============= ==================

In the partition the sizes saved 0.07% of its power, and the routes they changed moved paths that held no resized cell, so that the worst setup fell under the stage's own margin at 7 ps (6.8 to 5.3 ps). At the top they saved 0.08 mW, 0.6% of the top's own power at sign-off. On this release's top the same stage then left 15 router markers that two router calls did not clear. Sizes are therefore not recovered at either level. The thresholds, which need no routing, save more.

Results
-------

Release 3.0 is release-7's layout, rebuilt from 6e0f92d with equal sign-off figures, and release 3.1 is release-11's. The counts of the recovery are the stages' own log lines. Shares are of logic cells, and leakage is sign-off's at TT over the FIR window (release-11-compare). Over every cell, fill and taps included, the SLVT shares are 2.8% in the partition, 1.6% at the top and 2.4% in the cluster, against 3.8%, 3.1% and 3.5% (``make stats`` on the final layouts).

============================================ =============== ===============
Figure                                       Release 3.0     Release 3.1
============================================ =============== ===============
recovery setup margin at SS, hold at FF      25 ps, 8 ps     7 ps, 8 ps
partition SLVT cells before recovery         1,980           1,978
held on clock and port paths                 397             320
swapped to RVT, to LVT                       591, 388        891, 318
kept SLVT for slack                          604             449
partition SLVT cells in the final layout     2,001           1,470
partition SLVT share of cells, of area       4.2%, 4.0%      3.2%, 3.0%
partition leakage of LVT, RVT, SLVT          8.58, 1.68,     8.47, 1.75,
                                             15.98 uW        12.13 uW
top SLVT cells before recovery               no recovery     1,948
held on clock and port paths                                 534
swapped to RVT, to LVT                                       1,283, 69
kept SLVT for slack                                          62
top SLVT cells in the final layout           3,858           2,064
top SLVT share of cells, of area             6.6%, 4.8%      2.8%, 2.1%
top leakage of LVT, RVT, SLVT                2.96, 3.24,     3.10, 3.21,
                                             26.14 uW        13.04 uW
partition setup at SS, hold at FF            +26.4, +1.9 ps  +11.1, +5.0 ps
top hold at FF                               +8.1 ps         +4.5 ps
============================================ =============== ===============

The counts in the final layouts include the SLVT cells that later repairs and the hold buffers put in. SLVT leakage fell by 24% in the partition and by 50% at the top. At TT the cells' leakage is small beside the macros' (0.54 mW of the partition's 22.45 mW), so the saving in power over the window is small. The partition's worst setup is now 11.1 ps at sign-off, 4.1 ps over the 7 ps margin, as the margin intends. With ``test_mode`` free the top's stage held 534 cells on port paths, against 468 with it held (release-8), and split one net for slew.

What failed or went unchecked
-----------------------------

* Size recovery is not in the flow, for the reasons above. Its procedure was not kept.
* The split of slow nets ran on one net of this release. It has not been seen on a net with several far loads, where one buffer half way to the farthest load may not be enough.
* The threshold recovery's result on the top differed between two trial scripts on the same database (984 and 1,029 cells to RVT), and the cause was not found.
