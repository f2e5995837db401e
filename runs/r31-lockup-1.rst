r31-lockup-1: the lockup latches between partitions, 1351.68 MHz grade
======================================================================

Each of the chains 0 to 7 passes the four partitions in turn, and at each partition's ``scan_in`` the top has a lockup latch (``scan_lockup_<partition>_<chain>``, ``DLLx1``, open while ``clk`` is low) that holds the bit over the skew between the top's tree and the partition's own. A hop from partition ``n - 1`` to partition ``n`` therefore runs from a scan flip-flop inside ``u_part<n-1>`` through its ``scan_out`` port and about 90 um of the top's wiring to the latch beside ``u_part<n>/scan_in``. The latch must see the bit before it opens, half a cycle after the rising edge, or the path borrows from the latch. In ``func`` these paths are timing arcs only, since ``scan_en`` is held low, but they are timed with the rest.

Cause
-----

In release 3.0 two hops borrowed, so sign-off's worst setup of the top read 0.0 ps. Sign-off's report of the top (release-7, ``timing/func/SS/setup.rpt``)::

   u_part1/clk (pvpu_part)                               0.1114
   u_part1/scan_out[7] (pvpu_part)          0.4648       0.5762
   rebuffer13252/Y (BUFx3_ASAP7_75t_SL)     0.0497       0.6259
   scan_lockup_2_7/D (DLLx1_ASAP7_75t_L)    0.0229       0.6488
   clock clk (fall edge)                                 0.3699
   scan_lockup_2_7/CLK                                   0.6574
   time borrowed from endpoint                           0.0115

============================== =======================
Hop                            Borrow at SS, sign-off
============================== =======================
``u_part1`` to ``u_part2``, 7  11.5 ps
``u_part2`` to ``u_part3``, 7  8.1 ps
every other hop                none
============================== =======================

The bit left ``u_part1`` 465 ps after the partition's clock pin. The partition alone reads the path as follows (flow timing of release 3.0's final partition at SS)::

   g_lane[3].u_lane/u_scaler.dump_i[38]$_DFFE_PP_/CLK     236.5
   .../QN (SDFHx1_ASAP7_75t_R)                   94.1     330.7
   load_slew1873/Y (BUFx2_ASAP7_75t_R)           56.5     387.2
   output1588/Y (BUFx2_ASAP7_75t_R)              72.3     459.5
   scan_out[7] (out)                             11.3     470.9
   output external delay                                 -295.9
   slack                                                  146.3

Chain 7 is the easternmost strip of the partition, and its last flip-flop sits about 40 um from ``scan_out[7]``, which lies near the middle of the north edge with the other scan ports. The partition's constraint gave scan outputs 40% of the cycle outside (295.9 ps), so a bit could leave up to 0.6 of the cycle after the partition's mean arrival and still meet it with 146 ps in hand. The top's latch, however, opens half a cycle after the top's mean arrival, and the hop itself takes about 75 ps, so the budget allowed what the latch could not take.

Fix
---

The partition's budget for scan outputs in ``func`` is now a grade figure, ``part_scan_out_delay``: 40% of the period in the 1228.8 MHz grade, as before, and 490 ps in the 1351.68 MHz grade. The bit must then leave by 250 ps after the partition's mean arrival, which is half a cycle less 25 ps of uncertainty, about 75 ps for the hop and 20 ps in hand. The inputs keep 40%. The partition's flow repairs the few ports that the tighter budget catches. In r31-tree-1's partition ``scan_out[7]`` leaves 391.6 ps after the clock pin at SS, against 470.9 ps before.

The placement puts each latch beside its partition's scan input, where a latch placed far away once failed the half cycle into the partition (``flow/top/place.tcl``). In this grade the top's clock tree stage changes two things about them (``flow/top/cts.tcl``, ``TOP_LOCKUP_CLOCK_EARLY``, which is 0 in the 1228.8 MHz grade):

* Each latch becomes ``DLLx1_ASAP7_75t_SL``. An RVT latch took 81 ps from its clock to the partition's pin when it did not borrow, which leaves little of the half cycle into the partition.
* Each latch takes, of its leaf net and that leaf's parent net one buffer earlier, the one that leaves more setup slack at SS on the worse of the paths into and out of it, with no time borrowed, on the placement's estimate with propagated clocks. On its own leaf, 30 ps after the registers' mean, a latch into ``u_part2`` was left at -24.6 ps; with every latch one buffer earlier, the latch into ``u_part0`` borrowed 109 ps (r31-top-tree-1, attempts on release 3.1's partition). The choice is therefore made by slack, latch by latch.

Results
-------

Figures are sign-off's, ``timing/func/SS/setup.rpt`` of the top in release-11, and of release 3.0 in release-7. The partition's budget holds: ``u_part2/scan_out[3]`` leaves 385.5 ps after the partition's clock pin at SS, 207.6 ps after its mean arrival of 177.9 ps, within the 250 ps.

=================================== ================================ ================================
Hop and chain                       Release 3.0, borrow at SS        Release 3.1, borrow at SS
=================================== ================================ ================================
``u_part1`` to ``u_part2``, chain 7 11.5 ps                          none
``u_part2`` to ``u_part3``, chain 7 8.1 ps                           none
``u_part2`` to ``u_part3``, chain 3 none                             30.0 ps
``u_part2`` to ``u_part3``, chain 2 none                             14.6 ps
every other hop                     none                             none
=================================== ================================ ================================

The borrow was not removed, and at ``scan_lockup_3_3`` it is larger than release 3.0's largest, so sign-off's worst setup of the top in ``func`` still reads 0.0 ps from a latch. Every edge-triggered path keeps positive slack (release-11-compare gives the classes). The path of the largest borrow::

   u_part2/clk (pvpu_part)                                0.1059
   u_part2/scan_out[3] (pvpu_part)          0.3855        0.4914
   rebuffer14087/Y (INVx3_ASAP7_75t_SL)     0.0436        0.5350
   rebuffer14088/Y (INVx4_ASAP7_75t_SL)     0.0682        0.6032
   scan_lockup_3_3/D (DLLx1_ASAP7_75t_SL)   0.0102        0.6134
   clock clk (fall edge)                                  0.3699
   clkbuf_4_17__f_clk/Y (BUFx5_ASAP7_75t_SL)              0.6008
   scan_lockup_3_3/CLK                                    0.6037
   clock uncertainty, reconvergence                       0.5834
   time borrowed from endpoint                            0.0300

What remains, read from the reports after the fix:

* The hops into ``u_part2`` and ``u_part3`` are long. Each strip above a partition is a region of the strip's own cells, so legalization moves every latch out of it: the latches of ``u_part0`` and ``u_part1`` land about 10 um north of their scan inputs, above the strip, but those of ``u_part2`` and ``u_part3`` land 23 to 28 um east of theirs, at x = 214 to 218 um and 287 to 290 um, because the notch lies above those strips. The hop from ``u_part2/scan_out[3]`` (x = 172.8 um) runs 117 um to the latch and its output 26 um back to ``u_part3/scan_in[3]`` (x = 263.9 um). It takes 122 ps at SS where the budget above allowed 75.
* The latch's clock is early. It hangs on a net of the top's tree that reaches it 234 ps after ``clk`` at SS, about 47 ps before the top's register mean of 280.5 ps, since the estimate at the clock tree stage gave the parent net 2.3 ps more than the leaf on the worse side (5.1 against 2.8 ps, with no borrow on either). On the routed wires the same latch borrows 30 ps, so the path into it lost at least 33 ps between the estimate and the extraction, and the choice was made on a path that later grew.
* The latch's window is narrow on both sides. Into it, the bit must come by half a cycle after the latch's clock; out of it, the next partition's scan input must be met a half cycle later, and the partition's timing view asks up to 125 ps of setup at ``scan_in[0]`` (50 ps at ``scan_in[3]``), which the scan inputs' budget of 40% of the cycle outside allows. A later latch clock moves the borrow out of the latch and eats the slack into the partition.

A trial put each latch into its partition's strip region, so that legalization kept it above the scan input (r31-lockup-strip-1, on this release's placement, in a working build that was not kept). The hop to ``scan_lockup_3_3`` fell from 124 to 106 ps, but the clock tree stage then gave most latches their parent net, whose wire to the strip read 81.6 ps of clock slew at ``scan_lockup_2_5`` at SS (63.7 ps at TT, over the flow's 60 ps), and the largest borrow rose to 54.0 ps in the flow's timing. The trial is not in the flow.

What failed or went unchecked
-----------------------------

* The borrow in the 1351.68 MHz grade remains at two hops, 30.0 and 14.6 ps at sign-off, and is larger than release 3.0's. It is a scan shift path, and in ``func`` ``scan_en`` is 0, so it carries no functional data. Sign-off times it as a timing arc, and it meets with the borrow. A fix would give the scan inputs a budget of half a cycle plus the latch in the partition, and choose each latch's clock, from more than two nets, on the routed wires rather than the estimate. That was not tried here.
* The 1228.8 MHz grade keeps its budget, since its layout stays as released. No lockup latch borrows in release 2.0 (r20-build-1), and the latches' worst setup at SS is +51.8 ps in its flat timing and +54.0 ps at sign-off (release-7-compare, where the latches set the class "other" of the top). The 67.0 ps borrow at ``scan_lockup_3_4`` (top-setup-zero) belongs to the layouts before release 2.0.
* Shift at FF with the hold margins is timed by sign-off in ``shift`` at FF (hold +4.5 ps over the whole top). The project's scan check, which runs on the placed netlists in ``make signoff``, was also run on the final netlists of both levels (``make GRADE=1352 top-scan`` with ``TOP_SCAN_NETLIST`` and ``PART_SCAN_NETLIST`` set to them): all 9 chains of the top, through the four partitions and the 32 latches, shifted 18,095 flip-flops with no wrong or unknown bit. It is a simulation without delays, so it shows the order of the chains and not their timing.
