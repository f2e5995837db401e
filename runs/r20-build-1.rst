r20-build-1: release 2.0's base layout, from the RTL to routed databases
=========================================================================

Release 2.0 is a new base layout of both levels from the RTL of commit 5612a8e (rounding and saturation folded in, clock gates of cases G1 to G6) with the layout scripts of commit 3d667e5 and the slew margin added after it. Four builds of the top were made in this folder. The first two failed in detailed routing and the third in sign-off's slew check, and the causes are below.

Partition
---------

The partition routed clean in the first detailed call in every build. With the spare blocks and the blockages at the mouths, its starting floorplan area is 4,304.6 um2 of the 4,351.1 um2 that the 63.504 x 127.44 um outline allows at 54%, so the outline is unchanged. The clock gates of the register-file macros first had the kit's ``ICGx1``, whose 25 fF load gave 382 ps of slew at the gates' outputs, over the 320 ps limit (sign-off ``electrical`` on a trial build). The clock-tree step now swaps them to ``ICGx4`` before the tree is built. Placement reads -27.8 ps of setup on ``dump_q`` into the adder tree with an ideal clock, and the tree's repair closes it.

============================== ============ ============ ==============
Stage, partition               Setup SS ps  Hold FF ps   Router markers
============================== ============ ============ ==============
placement (ideal clock)        -27.8
clock tree and repair          +5.6         +9.2
routing, flow extraction       +9.3         +6.5         0
sign-off (r20-part-signoff-1)  +15.2        +7.9         0
============================== ============ ============ ==============

Top
---

=========================== ======================================= ===================== =================
Build                       Change                                  Hold buffers, tree    Detailed route
                                                                    and global routes
=========================== ======================================= ===================== =================
1                           strip gates, hold margin 10 ps at       1,225 and 4,036       496 after call 1,
                            every repair                                                  6,114 after call 5
2                           strip gates, hold margin 5 ps, 8 ps     912 and 1,888         1,096 after call 1,
                            on extracted parasitics                                       6,058 after call 5
3                           no strip gates, margins as in 2         550 and 572           0 after call 1
4                           as 3, slew repaired 10% inside the      550 and 572           0 after call 1
                            limit on the global routes
=========================== ======================================= ===================== =================

Both failed builds left their markers at the channel between ``u_part1`` and ``u_part2`` and over the north rows of ``u_part2`` and ``u_part3``, from x = 140 to 240 um and y = 100 to 140 um, 60% of them on M6, M7 and V6, where the buses to the east strips run over the partitions and drop into the strips. The router's later calls only counted ("the router rests", DRT-9976), and taking up the marked nets' wires made the count grow.

In build 1 the hold repair at 10 ps on the global routes took 4,036 buffers, against 1,144 with 5 ps in release 1.1, because many of the strips' scan links lie between 5 and 10 ps. The margin on estimated wires is therefore back at 5 ps, and the routed repair on extracted parasitics takes 8 ps, above the 5.9 ps that sign-off's extraction read below the flow's in top-hold-1.

Build 2 still failed. In that area it differs from release 1.1 by the strips' three gated groups (``bc_wdata``, ``up_rdata`` and ``up_sum``, 340 flip-flops a strip), whose gated branches each span the strip, and by 1,888 hold buffers on the global routes against 1,144. Which of the two filled the tracks was not separated. Those gates were taken out of the RTL (case G6 of the design review keeps the strips' copy of the dump bit for the final reduction). Build 3 routed clean in one call, with no overflow in global routing except 1 track on 1 gcell edge, its tightest area at the inner corner (135%). Its sign-off (r20-top-signoff-1) failed only ``electrical``: one pin, ``rebuffer574/A``, on a scan link from ``u_strip3`` to the hub, had 324.7 ps of slew at SS against the 320 ps limit, which the flow's own estimate had met. Build 4 repairs slew 10% inside the limit on the global routes and passed sign-off (r20-top-signoff-2). Its cells and wires differ from build 3 only where that repair added buffers. The strips' three groups took about 2 mW of the top's 209.87 mW in base11-power-1, so the gates would have saved at most that.

============================== ============ ============ ============
Stage, top (build 4)           Setup SS ps  Hold FF ps   Hold TT ps
============================== ============ ============ ============
routing, flow extraction       +37.7        +8.0         +13.9
sign-off (r20-top-signoff-2)   +40.6        +7.5         +13.6
flat timing, func              +20.0        +8.1
flat timing, shift             +207.4       +8.1
============================== ============ ============ ============

Hold at the top
---------------

``make hold-gap`` compares the flow's hold at FF, on its own extraction, with sign-off's at the 50 worst endpoints of r20-top-signoff-2. The flow read between 0.1 ps less and 2.4 ps more than sign-off, 0.6 ps more on average, where top-hold-1 found up to 5.9 ps on release 1.1's strip links. The worst FF hold at sign-off is +7.5 ps, from the input ``smp_data[127]`` to ``u_smp_fifo.g_slot[5].word[127]``, against +2.4 ps in release 1.1.

The top's setup is edge-triggered: no scan lockup latch borrows in release 2.0 (release 1.1 borrowed 76.7 ps).

Spares and free tracks
----------------------

The spare blocks and the blockages at the pin channels' mouths were tried on the partition in scratch builds of the same netlist (build/spares), before the builds above. Each cell gives setup and hold in ps.

=========================================  ============  =================  ==============  =========================  =======
Build                                      Placed setup  After the tree     Routed          Global route: tightest,    Markers
                                                                                            die above 100%
=========================================  ============  =================  ==============  =========================  =======
spares one block a lane, no blockage       +23.8         +4.8 / +9.0        +5.6 / +3.1     114%, 1.3%                 0
28 blocks, no blockage                     +16.8         +7.4 / +10.0       +7.4 / +8.8     117%, 1.3%                 0
28 blocks, every fourth track (kept)       -27.8         +5.0 / +7.2        +7.8 / +5.0     118%, 1.9%                 0
28 blocks, every eighth track              +25.7         +5.0 / +7.4        +5.1 / +2.7     120%, 1.7%                 0
=========================================  ============  =================  ==============  =========================  =======

Without the blockages, only 0 to 2 M3 and 15 to 33 M5 tracks stayed free over the band from 2.16 um below to 2.16 um above the mouths (y = 84.24 um). With every fourth track blocked, 75 M3 and 54 or 55 M5 tracks stay free at each mouth, and no signal wire uses a blocked track. The -27.8 ps at placement is on ``dump_q`` into the adder tree, away from every spare block. An earlier build of the kept setup, with the lowest grid row placed otherwise, read +36.1 ps there, so the figure is taken as placement scatter, and the tree's repair closes it. The spare blocks take 55.93 um2 (476 cells) against 60.5 um2 (424 cells) before, so the floorplan area falls from 4,309.2 to 4,304.6 um2 on the same netlist. Against release 1.1's floorplan area of 4,299.1 um2, release 2.0's 4,304.6 um2 is the spare plan's 4.6 um2 less and 10.1 um2 more for the folded rounding and saturation and the new clock gates, net of the 128 load enables of ``up_rdata`` that the read-out gate replaces. That leaves 46.5 um2 before the next row step.

Not checked here
----------------

* The strips' gates were not tried with another floorplan of the strips or a wider channel, since the outline and channels are fixed.
* Whether build 2 would close with more router calls and a different seed was not tried.
