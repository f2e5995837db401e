r31-top-tree-1: the top's clock tree across corners, 1351.68 MHz grade
======================================================================

The top's tree drives 5,775 registers of its own, two coefficient macros behind their clock gates and the four partitions' ``clk`` pins. The tree builder balances each partition pin as a sink whose own insertion delay it reads from the partition's SS timing view, and the flow then repairs setup and hold at SS and FF together, on the placement's estimate at the clock tree stage and on the global routes at the routing stage. Release 3.0's top ended with 2,257 hold buffers against release 2.0's 1,259, while at FF the partitions' registers arrived 5 to 9 ps after the top's mean. This run finds where the buffers come from, fixes the causes and rebuilds the grade's top on the partition of r31-tree-1.

Where the hold buffers come from
--------------------------------

Each hold buffer of the final DEF was followed through its chain to the pin that it serves (by a script in a working build that was not kept and is not part of the flow). Release 3.0's buffers serve mostly the scan inputs of the top's own flip-flops, whose data path from the chain's previous flip-flop is a short wire, so their hold rests on the local skew of the tree:

=============================== ============= ============= ========================
Hold buffers by the pin served  Release 2.0   Release 3.0   LVT tree, hold on routes
=============================== ============= ============= ========================
scan inputs of the top's flops  378 + chain   1,064 + chain 226 + chain
strip registers' data inputs    161           289           8
other data inputs               334           235           211
in chains before these          386           669           232
total                           1,259         2,257         677
=============================== ============= ============= ========================

Two causes were found, and neither is the partitions' offset alone.

The tree's own cells. The builder picked LVT, RVT and SLVT buffers of every size for the 1351.68 MHz grade (248 LVT, 117 RVT and 25 SLVT at routing), while the partition's tree is ``BUFx12f_ASAP7_75t_L`` alone. The three flavours scale differently between SS and FF, so a tree balanced at SS is not balanced at FF. On release 3.0's global routes the registers spread over 17.0 ps at SS and 34.5 ps at FF, and on its final extraction over 27.4 ps at FF, against 17.3 ps in release 2.0. The same skew makes the partitions' registers late at FF: their path through the top ran 0.53 to 0.56 of its SS delay at FF, the partition's own tree 0.615, and the top's registers 0.536.

Hold repair on the global routes. The routing stage repairs setup and then hold on the global routes. On B's routed tree, the global routes' estimate read the registers' clock 16.4 to 50.7 ps late at SS (mean 26.0, standard deviation 7.5) and 9.0 to 35.9 ps late at FF (mean 14.4, deviation 6.4) against the extraction after detailed routing. The placement's estimate, with clock wires on M5, was within -9.2 to +8.9 ps at FF (deviation 3.8). The uneven part of that error looks like skew. In release 3.0 the stage's setup repair took out 833 of the clock tree stage's hold buffers, and its hold repair put in 1,278 for skew that the routed tree did not have::

   [INFO CTS-0904] Round 2 kept: skew of clk 56.1 ps, slew 58.0 ps, setup slack -41.4 ps, hold slack -6.5 ps
   [INFO RSZ-0059] Removed 833 buffers.
   [INFO RSZ-0032] Inserted 1278 hold buffers.

Release 2.0's routing stage inserted 675 on the same kind of estimate, and removed none.

Changes tried
-------------

Both changes were tried in the 1351.68 MHz grade alone, through Makefile variables that are empty or 1 in the 1228.8 MHz grade, so that grade's layout stays as it was.

* ``flow/top/cts.tcl`` builds the tree from LVT buffers alone (``TOP_CLOCK_BUFFERS``, BUFx2 to BUFx24 with a BUFx16f root) and without the data paths (``TOP_CLOCK_TREE_OPTIONS``). On the placement of this run, the builder with the data paths held 225 registers of the east strips and ``u_handshake_core`` 20 to 60 ps late on purpose (register spread 77.9 ps at SS), which hold repair then paid for.
* ``flow/top/route.tcl`` repairs setup on the global routes without removing buffers and leaves hold to the repair on the extracted routes after detailed routing (``TOP_GLOBAL_ROUTE_HOLD``). Hold is then repaired on the placement's estimate at the clock tree stage and on the extraction at the routing stage, the two that agree with the routed tree.

Attempts on release 3.0's layout
--------------------------------

Each attempt was judged on release 3.0's placed top and partition views, first at the clock tree stage (estimated wires, propagated clocks, both corners), then, where it looked right, through routing. Partition offsets are the partitions' registers (pin arrival plus the view's own insertion) against the mean of the top's registers.

============================================ ========== ============ ============ ============ =============
Top tree                                     Register   Register     Partitions   Partitions   Hold buffers,
                                             spread SS  spread FF    SS (ps)      FF (ps)      routed
============================================ ========== ============ ============ ============ =============
release 3.0, builder's choice of cells       50.1       30.0         -24.6..-10.8 +5.3..+9.3   2,257
LVT, every size (B)                          27.7       20.0         -7.3..-4.6   +6.6..+9.1   1,900
B, setup repair keeping buffers (C)          27.7       20.0         -7.3..-4.6   +6.6..+9.1   1,900
B, hold on the extracted routes only (D)     27.7       20.0         -7.3..-4.6   +6.6..+9.1   677
release 3.0's tree, hold on extracted only   50.1       30.0         -24.6..-10.8 +5.3..+9.3   1,092
LVT, BUFx12f and BUFx16f only (E)            34.1       35.4         +7.2..+8.5   +7.4..+8.8   not routed
LVT, BUFx6f and up (F)                       30.5       30.3         -6.7..-4.9   +4.9..+6.7   not routed
============================================ ========== ============ ============ ============ =============

The spreads and offsets are those of the clock tree stage. Routed and extracted, D's registers spread over 34.7 ps at SS and 22.7 ps at FF, and its partitions sat at -18.1 to -16.2 ps at SS and +2.0 to +4.2 ps at FF. E shows that a tree of the partition's own kind of cell scales as the partition does (the same offset at both corners), but with two sizes the builder could not balance it and the registers spread further. B keeps the spread at FF near release 2.0's, and what remains between the corners is the partition tree's ratio of FF to SS delay (0.626 in r31-tree-1) against the top's LVT tree (0.588), about 13 ps over the partitions' insertion.

Attempts on release 3.1's partition
-----------------------------------

The partition of r31-tree-1 (attempt 3) changed the views the top is built on: its own insertion is 177.9 ps at SS and 114.0 ps at FF, a ratio of 0.641 where release 3.0's was 0.615. The top was placed again on it, with the scan-out budget of r31-lockup-1, and the top's tree and routing stage were built in the ways above. Each run below goes from the same placement through routing and the repair on the extracted routes. Hold buffers are counted in the routed DEF.

================================================ ============ =========== ============= ======================
Top tree and routing stage                       Routed setup Routed hold Hold buffers  Left open
                                                 at SS        at FF
================================================ ============ =========== ============= ======================
LVT, without data paths, hold on extracted only  -4.4 ps      +8.1 ps     1,250         a lockup latch into
(latches between partitions one buffer earlier)                                         ``u_part0``, 109 ps of
                                                                                        borrow
the same, each latch on leaf or parent by slack  -7.8 ps      +8.1 ps     1,154         an RVT latch into
                                                                                        ``u_part0``; clock slew
                                                                                        60.2 ps at TT
the same, SLVT latches, leaves held to 50 ps     -187.9 ps    +8.1 ps     not counted   81 pins over limits at
                                                                                        the east strip
the same, SLVT latches, leaves at 60 ps          0.0 ps       +8.1 ps     1,150         not run to the end
builder's cells, with data paths, hold on        0.0 ps       +2.8 ps     851           scan-input hold of the
extracted only, SLVT latches                                                            top's own flops left at
                                                                                        2.8 ps by the repair
builder's cells, with data paths, hold on the    see Results  see Results see Results   chosen
global routes too, SLVT latches (release 3.1)
================================================ ============ =========== ============= ======================

The LVT tree with hold repaired on the extracted routes alone took the top to 677 hold buffers on release 3.0's placement, and to 1,150 to 1,250 on this release's, but each of its runs here left a miss at the end of the flow: a lockup latch path, the clock slew limit at TT on the east strip, or pins over their limits. The builder's own tree with hold left to the extracted routes stopped with 2.8 ps of hold at FF on scan inputs of the top's own flip-flops, under the 8 ps that the top keeps for sign-off's extraction (top-hold-1). Release 3.1 therefore keeps release 3.0's tree and routing stage and takes the lockup latches' fix alone (r31-lockup-1). The three attempts at the aim of 1,259 hold buffers are the LVT tree, hold repaired on the extracted routes only, and the two together, and each left a sign-off risk that the release does not take.

Results
-------

Release 3.1's top is built by release-11, whose final DEF equals that of the flow run these figures were read from; release 2.0's and release 3.0's come from their rebuilds of the same day (release-11, and a rebuild of commit 6e0f92d whose sign-off gave release-7's figures). Clock figures are the flow's, on the final extraction (``final/clock_func_ss.txt`` and ``_ff.txt``), where sign-off's mean insertion of release 3.0 read 307.9 ps against the flow's 307.4. In the flow's report release 2.0's partitions also sit 7.7 to 8.3 ps after the top's mean at FF. Hold buffers are counted in the final DEFs.

========================================== ================= ================= =================
Figure                                     Release 2.0       Release 3.0       Release 3.1
========================================== ================= ================= =================
top registers, mean arrival at SS          289.2 ps          307.4 ps          280.5 ps
top registers, mean arrival at FF          160.3 ps          176.5 ps          159.1 ps
top registers, spread at SS and FF         23.9, 17.3 ps     21.7, 27.4 ps     29.9, 35.1 ps
partitions against that mean, SS           -4.3 to -3.2 ps   -11.3 to -4.0 ps  -9.4 to +11.3 ps
partitions against that mean, FF           +7.7 to +8.3 ps   +6.0 to +11.1 ps  +8.1 to +20.5 ps
hold buffers, top                          1,259             2,257             2,243
hold buffers, partition                    1,372             1,187             1,309
========================================== ================= ================= =================

The aim of at most 1,259 hold buffers at the top is missed, with 2,243, and so is the aim of balancing the partitions at both corners: at FF they now arrive 8 to 21 ps after the top's mean. Three attempts at each, each with its cause, are above; each of the ones that reached fewer buffers left a sign-off risk at the end of the flow. What limits the release's tree is what the two causes above say: the builder's mix of flavours, which scale apart between SS and FF, and a hold repair on global-route clock estimates that read the registers 9 to 36 ps late at FF. The partition's tree ratio of FF to SS (0.641) against the top's (0.567 for its registers here) adds 11 to 14 ps at FF over the partitions' 114 ps of own insertion. The partition's hold buffers rose by 122 over release 3.0's 1,187, against the aim of no rise, with the partition's tree of r31-tree-1, whose record gives the attempts. The top's hold margin is still the one that ``make hold-gap`` set (top-hold-1), and release-11's hold gap is in its record.

What failed or went unchecked
-----------------------------

* The partitions stay 5 to 9 ps apart between the corners, later at FF than at SS. A tree of the partition's own cells removed that but spread the registers; it is not used.
* The estimate of the global routes was compared with the extraction on one routed tree (B), at 578 of its registers, every tenth by name.
