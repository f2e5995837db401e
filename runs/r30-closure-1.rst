r30-closure-1: closing the 1351.68 MHz grade, by class
======================================================

The grade was closed in one attempt, from release 2.0's RTL and stage scripts with the grade's constraints (739.8 ps, the re-split partition budgets of r30-gap-1) and the SLVT libraries added to the layout. Synthesis maps to LVT and RVT as in release 2.0. Every step below was judged at the stage named, with scan flip-flops, clock gates, 5% OCV and 25 ps uncertainty in. The class tables come from ``make part-classes`` (the flow's timer on the stage's database) and, at sign-off, from ``scripts/timing_classes.py`` on sign-off's endpoint table.

Partition
---------

Synthesis at 739.8 ps gave 20,878 cells and 3,986.7 um2, 244 cells and 26.0 um2 more than at 813.8 ps. The floorplan counts 4,285.7 um2 of cells, spares and macros and 44.9 um2 of taps, 4,330.6 of the 4,351.1 um2 that the unchanged outline allows at 54%, so the growth took 26.0 of the 46.5 um2 left in release 2.0 and the outline, macros, pins and spare plan stay as they were. The starting utilization is 53.7%, within the band of 53.1 to 54.0% (``make part-check``).

Placement has no timing repair of its own, and with ideal clocks every class met except the adder tree, whose pair registers sit behind ``u_pair_gate`` and read -94.5 ps on two endpoints. Release 2.0's placement read the same kind of figure there (-27.8 ps, r20-build-1), which the propagated clock of the tree removes. The tree's repair, with SLVT in the library, closed every class:

================================= ============== ============== ============== ==============
Class, setup at SS (ps)           Placement,     Clock tree,    Sign-off, 2.0  Sign-off,
                                  ideal clocks   repair,        layout at      final
                                                 estimates      739.8 ps
================================= ============== ============== ============== ==============
multiplier carry-save             +27.1          +34.7          -43.1          +27.0
carry-propagate and complex sums  +25.9          +29.2          -42.2          +29.5
accumulators                      +23.8          +44.6          -39.5          +26.4
scaler and read-out               +8.2           +27.7          -37.9          +31.1
adder tree                        -94.5          +33.4          -37.3          +31.1
window link into the partition    +85.2          -4.9           -58.8          +27.0
window link out of the partition  +55.6          +46.5          -18.1          +47.8
broadcast inputs                  +124.3         +63.0          -15.8          +65.4
clock-gate enables                +166.3         +50.6          -51.5          +69.5
register file into W0 and W1      +210.4         +179.6         +161.3         +110.9
================================= ============== ============== ============== ==============

The third column is r30-gap-1, with release 2.0's budgets for the port classes. The last is the grade's partition after threshold recovery, signed off in r30-part-signoff-1 (``SIGNOFF PASS``, 28 checks, +26.4 ps of setup at SS and +1.9 ps of hold at FF). Its worst hold is ``win_in[35]`` into ``w1[3]``, a port path whose minimum input delay of 0 ps stands for the neighbouring partition. Hold across the link is judged flat (below), and every register-to-register hold inside the partition keeps 9.5 ps or more.

Repair after the tree swapped 1,933 cells to SLVT, 8.1% of the partition's logic cells, and routing's repair left 1,980. The register file's read data into W0 and W1, the specification's known risk, kept more than 100 ps at every stage, so it needed no SLVT on the macro-to-multiplier buses.

The first detailed route left 330 markers at the mouths of the first two pin channels, where the global router's tightest area read 119%, as in release 2.0. Cell area there was the same as release 2.0's (33 um2 in an 8 by 6 um window). A second call of the router from its own wires cleared them, so the route stage now calls it again while markers remain. Release 2.0's partition routes clean in the first call and takes the same path as before.

Threshold recovery
------------------

A stage after routing puts SLVT cells back to RVT or LVT where the flow's extraction keeps 25 ps of setup at SS and 8 ps of hold at FF at the cell's output (``flow/common/vt_recover.tcl``). Clock buffers and the cells on paths to and from the ports keep their threshold, since the top was built on their delays. Sizes are not recovered, since a smaller cell would need the routing redone. The margin was first 15 ps: the partition then signed off at +19.3 ps, but flat timing of the cluster read the partition's window-operation paths (``win_op_p1`` to ``w1[27]``) at +2.5 ps, 12 ps under the flow's figure for the partition alone, so the margin is 25 ps. With it, 979 of the 1,980 SLVT cells went back, 591 to RVT and 388 to LVT. 397 were held on clock and port paths, 604 had too little slack, and ten cells with two outputs were not tried, so 1,011 remain (4.2% of the logic cells, ``make stats``). Sign-off's worst setup went from +25.7 ps (before recovery) to +26.4 ps, since the worst paths kept their cells, and power over the window fell from 23.01 to 22.96 mW in the flow's estimate. Leakage at TT is 0.5 mW of the partition's figure, 95% of it the macros, so the recovery is worth little power at TT. It brings the partition's SLVT share down and its leakage at SS with it.

========================================== ============ ============
Partition, 1351.68 MHz grade               Before       After
                                           recovery     recovery
========================================== ============ ============
SLVT cells                                 1,980        1,011
setup at SS, sign-off (ps)                 +25.7        +26.4
hold at FF, sign-off (ps)                  +1.9         +1.9
power over the window, flow estimate (mW)  23.01        22.96
========================================== ============ ============

Top
---

The top was built on the grade's partition views with release 2.0's floorplan, spare plan and margins. Four builds were made, each from the stage that changed:

===== ================================================= ============================================
Build Change                                            Result
===== ================================================= ============================================
1     first build, on the partition before recovery     sign-off slack and electrical passed; setup 0
                                                        at a lockup latch that borrowed 127.5 ps
2     partition with recovery at 15 ps                  ``electrical`` failed: ``penable`` met logic
                                                        with no buffer, because setup repair had
                                                        taken out the port's buffer
3     port buffers put back after each repair,          the flow's own check failed: 61.4 ps of
      partition with recovery at 25 ps                  clock slew at TT at ``u_coef_store.u_bank0.
                                                        u_ram/clk``, over the 60 ps limit
4     the coefficient macros' clock gates in SLVT       ``SIGNOFF PASS`` (r30-top-signoff-1)
===== ================================================= ============================================

The port buffers are put back only where repair removed one, and the 1228.8 MHz grade's top lost none, so its layout did not change. The clock gate of a coefficient macro drives 25 fF of macro pin. In build 3 it stood on a leaf farther from the macro than before, and its RVT ``ICGx4`` gave 61.4 ps. Its SLVT twin has the same footprint, and the grade may use SLVT, so the grade takes it there. The 1228.8 MHz grade keeps the RVT gate.

Build 4 signed off with every edge-triggered class at +32.4 ps or more at SS and +8.1 ps of hold at FF. The figure setup_slack_ns reads 0 because a lockup latch at the entry of ``u_part2``'s chain 7 borrows time in ``func``: ``u_part1/scan_out[7]`` leaves the partition's view 491 ps after its clock pin, through the chain's last flip-flop and the buffers on ``scan_out``, and reaches the latch after it opens at the falling edge. The path is the scan chain, which shifts only in ``shift`` at 10 ns, and the latch has 353 ps that it may borrow. The borrow was 17.4 ps in the flow's own timing of build 4, and 127.5 ps in build 1.

================================= ============ =============================================
Class, top, setup at SS           Sign-off ps  Worst path
================================= ============ =============================================
scan chains into partitions       +32.4        ``scan_lockup_2_2`` to ``u_part2/scan_in[2]``
top ports                         +33.2        ``op_data[37]`` to the decoder's word register
final reduction                   +51.2        strip 2's ``up_sum[43]`` to ``save_q``
sequencer and decode              +60.8        ``block_run`` to ``hub_rd_addr1[5]``
strips                            +64.0        the hub's coefficient to strip 3
clock-gate enables                +64.9        ``smp_valid`` to a sample FIFO slot gate
FIFOs                             +69.4        strip 3's ``up_rdata[4]`` to a result slot
strips into the partitions        +98.9        strip 2 to ``u_part2/bc_wdata[18]``
``u_part3`` into ``win_wrap``     +115.1
================================= ============ =============================================

The top's hold margins stay release 2.0's (5 ps on estimated wires, 8 ps on extracted ones). ``make hold-gap`` on the grade reads the flow's FF hold -0.8 to +4.2 ps above sign-off's over the top's 50 worst endpoints, inside the 8 ps. The top's hold repair added 2,257 hold buffers, against 1,259 in release 2.0. At FF the partitions' registers now arrive 5 to 10 ps after the top's mean, where release 2.0's lay within 2 ps of it, since the grade's partition has 15 ps more insertion delay of its own at FF (122.4 against 106.9 ps in its view), so the top's paths into the partitions need more delay.

Flat
----

Flat timing of both levels (``make flat-timing GRADE=1352``) met in both modes at SS and FF: +18.6 ps of edge-triggered setup at SS, at ``u_part3``'s lane 1 result register, a lockup latch borrow of 22.6 ps, and +8.9 ps of hold at FF. The partitions' own paths read about 12 ps under the partition's figure alone, as with the first recovery margin.

Power
-----

================================ ============ ============ ============ =========== ===========
Power over the window (mW)       Placement,   Clock tree,  Final,       Sign-off    Goal
                                 estimate     estimate     estimate
================================ ============ ============ ============ =========== ===========
partition                        20.68        23.21        22.96        22.84       23.84
cluster                                                    106.30       105.71      110.65
================================ ============ ============ ============ =========== ===========

The estimates are the flow's own (``make power-estimate``, at the grade's 739.8 ps, over its window of 2,867 ns), and the cluster's is the top's own cells and four partitions (``LEVEL=top``). The top's estimate was run on the final top only, not at its placement or clock tree. Outside the fixed macro figures the partition takes 14.84 mW at 739.8 ps, 10.98 pJ a cycle against release 2.0's 10.65 pJ (+3.1%), and the cluster 71.31 mW, 52.76 pJ against 51.29 pJ (+2.9%), within the 10% that the goals allow.

What failed or went unchecked
-----------------------------

* The partition's first detailed route left 330 markers (fixed by a second router call), the top's second build failed ``electrical`` on ``penable``, and its third the 60 ps clock slew. Each fix is above.
* Sizes were not recovered after routing, and the top's cells were not recovered to slower thresholds.
* The three attempts that the closure plan allows were not needed: the first attempt met the period with Vt alone, and no RTL changed, so the design review gains no row.
* The later steps of the closure plan were not taken, since Vt closed every class: no clock skew was used on purpose, no region or path group was added to placement, and the floorplan, outline and spare plan are release 2.0's. The partition's clock skew at sign-off is 27.8 ps (32.0 ps in release 2.0) and its port skew 17.2 ps, within the 37.0 ps of 5% of the period and sign-off's 30 ps.
