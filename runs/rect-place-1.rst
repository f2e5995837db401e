rect-place-1: first placement of the rectangular derivative
============================================================

The first floorplan of the rectangle (floorplan chapter, Top, "Rectangular derivative") keeps the L's partition row and strips, and puts a band of 56.16 um above them with both coefficient macros just east of the band's centre (bank 0 at x = 152.064 um, bank 1 at 172.800 um, both at y = 142.560 um, R0, pins west). Samples and results enter on the west edge from y = 131.76 to 182.03 um, and the 173 north pins span x = 123.26 to 156.83 um with ``clk`` at 141.6 um. The die is 295.38 x 185.76 um (54,869.8 um2) against the goal of 56,000 um2. The run used the flow's placement stage unchanged (timing-driven global placement at a density of 0.6, spares, scan stitching, port buffers, repair) with 8 threads.

What it showed
--------------

The placement closed at SS with ideal clocks, as release 2.0's did::

   rect-place-1   worst slack max 6.3   tns max 0.0   worst slack min 8.6
   release 2.0    worst slack max 0.0   tns max 0.0   worst slack min 26.1

The worst path of each class at SS in ``func`` (``make top-classes CLASS_STAGE=place``, ideal clocks) is close to release 2.0's at the same stage. The hub's single-cycle path to the farthest strip (class "strips", ``hub_wdata`` to ``u_strip3.bc_wdata``) has 122.4 ps where release 2.0's has 217.4 ps. The class "other" holds the lockup latches' half-cycle paths.

========================== ============== ============== ==============
Class (worst path, ps)     rect-place-1   rect-place-2   release 2.0
========================== ============== ============== ==============
other (lockup latches)     6.3            91.8           0.0
top ports                  70.2           82.5           70.2
FIFOs                      85.5           102.8          104.3
sequencer and decode       99.1           108.3          120.1
partition, other           102.8          97.3           69.4
final reduction            113.7          119.9          136.7
strips                     122.4          166.8          217.4
APB and handshake          200.9          132.8          174.3
clock-gate enables         229.3          188.0          251.9
coefficient store          237.4          241.0          252.4
strips into the partitions 365.1          342.7          334.1
========================== ============== ============== ==============

The placement density picture (below, placement of rect-1) shows the hub's logic over the band's west half and centre, the FIFOs at the west edge, and the east half of the band empty but for the strips. It also shows cells in the channels between the partitions and along the south and west margins. The placed DEF has 599 placed cells in the lower band west of ``win_wrap``, 41 of them flip-flops of the hub and the FIFOs, down to the die's south edge (``u_smp_fifo.g_slot[0].word[2]`` at y = 0). In the finished layout of that run (rect-1) 73 of the top's registers stood there, on clock leaves of their own. The sample FIFO's registers then reached from 164.9 to 187.6 ps at FF and the sequencer's from 165.0 to 184.1 ps, against 154.1 to 165.3 ps and 153.1 to 162.1 ps in release 2.0, and the top ended with 2,928 hold buffers, against release 2.0's 1,259. Of the pins that they serve, 1,819 were scan inputs of the FIFOs' own flip-flops, where release 2.0 had 341. Sign-off of rect-1 passed every check but the record, with 97.05 mW. Its drop was 1.90% of the top's 2.0% share on VSS, at the clock tree's root buffer ``clkbuf_0_clk`` in the die's north row (143.7, 185.76 um), and 0.77% on VDD at a repeater in the south margin's row (20.25, 0.27 um). The cause of the drop at the root was not analysed further. In rect-2 the root stands in the same row and reads 1.5 mV (0.2%).

.. image:: pvpu_top_rect_placed_1.png

What changed next
-----------------

Every pin of the partitions but the window's stands on their north edges, and the window crosses each channel as a straight M4 wire, so no top cell belongs below the band. The floorplan now puts soft placement blockages over the south and west margins and the three channels (soft, because the tap cells stand in those rows), and the finishing stage removes them before fill. In the next placement (rect-place-2) no flip-flop of the top stands below the band and 64 placed cells do, against 1,360 in release 2.0. The finished layout (rect-2) has 1,128 hold buffers, a register spread at FF of 14.9 ps against 24.7 ps in rect-1, and a drop of 0.62% (VSS, at a repeater by ``win_wrap``). The worst setup paths at placement stay within the table above. A tree of LVT buffers alone was tried on the first floorplan as well (rect-1 with ``-buf_list``, 4 threads). It took 3,425 hold buffers, more than the mixed tree, and was dropped.

In the released layout (rect-2, final DEF) the cells of the sequencer and of the final reduction centre on x = 137.7 and 138.9 um, those of the coefficient store on 148.1 um and of the operation register on 148.3 um, near the band's centre of 147.7 um. The strips' cells centre on x = 42.0, 109.2, 182.7 and 245.0 um, so the farthest strips lie 96 and 107 um from the sequencer in x. In release 2.0 the sequencer centres on 110.5 um and the strip above ``u_part3`` on 234.3 um, 124 um away. The medians were read from the DEFs by the same working script.

What failed or went unchecked
-----------------------------

* The figures at placement are on ideal clocks and the partitions' timing views. The flat timing of the release run judges the paths into the partitions.
* The counts of registers and cells in the lower band were read from the placed and final DEFs by a short script in a working folder, which is not part of the flow.
* The rect-1 placement was made again from the same floorplan without the blockages (8 threads), and its placed timing report equals the original's byte for byte; the picture and counts above are from that copy.
