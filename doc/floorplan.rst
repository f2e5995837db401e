Floorplan, clocks and budgets
=============================

The cluster is an L around the program-control partition of the DSP, which owns the upper east quadrant of the cluster's bounding box. The lower band holds the four partitions in a row, unmirrored, with a strip of top-level logic above them. The upper west quadrant holds the rest of the top. The window link runs west to east through the partitions at one height and returns from the east end to ``u_part0`` through one register, ``win_wrap``.

The sizes in this chapter are derived from the first full-size synthesis of each level with the rules of the floorplan scripts, and each measured figure names its run. The partition outline comes from run part-place-1. Every position at the top is written in terms of the partition width ``W`` and height ``H``, so the top follows when the partition is resized. Coordinates are in micrometres from the south-west corner of the partition or of the cluster's bounding box, with x to the east and y to the north.

Partition
---------

Size
^^^^

The partition is twice as tall as it is wide and starts at 54% utilization, counting cells, taps and macros over the core:

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + 4 A_{rf}}{0.54}, \qquad W = \sqrt{A_{core} / 2}, \qquad H = A_{core} / W + 2 \times 0.27

``A_cells`` is the area of the synthesized netlist with every flip-flop counted as its scan version, together with the spare cells. ``A_rf`` is the area of one ``fakeregfile_128x64`` macro. ``W`` is rounded up to a multiple of 0.432 um, where the 0.054 um sites and the 0.048 um M5 tracks coincide. ``H`` is rounded up to a multiple of 2.16 um, where the 0.27 um rows and the 0.048 um M4 tracks coincide. The core spans the full width and is inset by one row from the north and south edges, which keeps the boundary rails inside the outline. Rounding ``H`` costs at most 2.16 um of core height, so the starting utilization stays between 53.1% and 54.0%.

The tap cells depend on the outline, so the floorplan script lays the core out first without taps and then again with the tap area of the previous layout, until the outline no longer changes. In part-place-1 the first layout was 63.072 um wide and the second and third 63.504 um.

================================ ====================== ==========================================
Quantity                         Value                  Source
================================ ====================== ==========================================
synthesized cells                20,580                 part-place-1 (3,019 registers)
spare cells                      420                    2% of the cells, one block a lane
``A_cells``                      3,130.6 um2            part-place-1 floorplan
``A_rf``                         280.9 um2              8.36 x 33.6 um
four macros                      1,123.6 um2            4 x ``A_rf``
``A_taps``                       44.9 um2               1,541 taps and end caps
``A_core``                       7,961.3 um2            formula above
``W``                            63.09, 63.504 um       formula, rounded to 0.432 um
``H``                            125.91, 127.440 um     formula, rounded to 2.16 um
core                             63.504 x 126.900 um    one row off the north and south edges
starting utilization             53.3%                  4,299.1 / 8,058.7 um2
placed utilization               54.9%                  part-place-1
spare cells, release 2.0         476 (55.93 um2)        28 blocks of 15 with their ties, below
starting utilization, 2.0        53.4%                  4,304.6 / 8,058.7 um2
================================ ====================== ==========================================

The last two rows come from release 2.0's base layout, which keeps the outline of part-place-1. Its floorplan can grow to 4,351.1 um2 before ``H`` takes the next 2.16 um step.

The first estimate of 28,000 cells at 0.13 um2 a cell gave about 67 x 134 um. The synthesized cells are fewer (about 0.15 um2 each with their scan flip-flops), so the partition is about 5% smaller in each direction.

Macro row and pin channels
^^^^^^^^^^^^^^^^^^^^^^^^^^

The four register-file macros stand in one row in the upper third of the partition. The south edge of the row is at ``2H/3`` rounded down to a multiple of 2.16 um (84.24 um), so that the macros' M4 pins lie on the M4 tracks and the macros on the rows. The row's north edge is at 117.84 um. One row above and one below the macros stay empty, because the rail on the row boundary would lie on the macro's obstruction. This leaves 33 rows (8.91 um) above the macros for the north-port registers and 310 rows below them.

Each half of the partition holds one pair of macros, with both macros' pins facing a pin channel between them. The pins of a ``fakeregfile_128x64`` lie on M4 along its west edge, so the macro west of a channel is mirrored about the y axis (MY) and the macro east of it is not (R0). Both pairs are the same arrangement, shifted by ``W/2``:

================= ====== ======================= ==========================
Instance          Orient x (um)                  Function
================= ====== ======================= ==========================
``u_rf_b0_h0``    MY     0 to 8.360              bank 0, lanes 0 and 1
``u_rf_b1_h0``    R0     23.392 to 31.752        bank 1, lanes 0 and 1
``u_rf_b0_h1``    MY     31.752 to 40.112        bank 0, lanes 2 and 3
``u_rf_b1_h1``    R0     55.144 to 63.504        bank 1, lanes 2 and 3
================= ====== ======================= ==========================

The outer macros stand against the west and east edges, and the inner macros abut at the centre line. Each pin channel is therefore ``W/2 - 2 x 8.36`` = 15.032 um wide and centred on ``W/4`` (15.876 um) or ``3W/4`` (47.628 um). A keep-out of 1.08 um (20 sites) along each pin edge leaves rows of 12.85 um in the channel, which get a tap cell at each end from the standard tap insertion.

The channels hold the read multiplexers, W0 and W1, the write-data and mask registers and the scalers of their two lanes. A channel also serves the 292 inputs of its two macros, each of which needs 50 ps of hold at every corner (the macro's timing view), so room is kept there for hold buffers.

Window pins
^^^^^^^^^^^

``win_in`` (west edge) and ``win_out`` (east edge) stand on M4 just south of the macro row, on every fourth M4 track (0.192 um). Bit ``k`` of ``win_in`` is at the height of bit ``k`` of ``win_out``, with bit 63 highest. Bit 63 takes the highest M4 track at least 1.5 um below the macro row (82.716 um) and bit 0 lies at 70.620 um, so each port spans 12.1 um. The outer macro of each pair blocks M1 to M4 between its pin channel and the edge, so a window pin at the height of the channels would need a detour around the macro. At this height lane 0's W registers at the south end of the west channel and lane 3's output select at the south end of the east channel are each about ``W/4`` (15.9 um) from their window pins.

Lanes, adder tree and spare cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The multipliers and accumulators of lanes 0 to 3 are placed as columns from west to east below the window pins, each ``W/4`` = 15.876 um wide. A column's top edge is just below the window pins (70.452 um), and it reaches down as far as its cells need at 70% density. In part-place-1 each column held about 3,300 cells and was 44 um tall. Global placement runs once with the columns as regions and once more, incrementally, without them. The first pass fixes the order of the lanes, and the second shortens their paths. In part-place-1 the lane centres came to x = 9, 23, 41 and 55 um. Lanes 0 and 1 lie under the west channel, which is centred on their common boundary, and lanes 2 and 3 under the east channel.

The adder tree and the registers of the north ports have no region. The adder tree's inputs from the lane columns cross the macro row on M5, which the macros leave free.

Spare cells are 2% of the synthesized cells, in 28 blocks of equal size: a grid of four columns and five rows below the macro row, one block in each pin channel beside each lane's result registers, and one above the macro row on each column. Rounded to 15 cells a block, that gives 420 spares. Each block takes one ``SDFHx1``, two each of ``NAND2x2``, ``NOR2x2`` and ``INVx2``, and one each of ``AOI21x1``, ``OAI21x1``, ``AO21x2``, ``OA21x2``, ``AND2x2``, ``OR2x2``, ``BUFx2`` and ``XOR2x2``, with a ``TIELOx1`` that ties its 30 inputs and a ``TIEHIx1``. The grid's columns are centred ``W/4`` apart, and its rows share the height between the lowest row that the first placement filled and one row below the macros. A lane's block is centred on that lane's result registers after the first placement, within the channel less the keep-out and a further 0.5 um on both sides. After the first placement each block is fixed on the free sites nearest its centre, within 10 um, and the second pass places the logic around it. The spare flip-flops are clocked by ``clk`` and are on the scan chains. The spares count in ``A_cells``. The integration notes give the blocks' places, the routing blockages that keep tracks free at the pin channels' mouths, and the use of both (section "Spare cells and metal-only changes"). Releases 1.0 and 1.1 had 15 of each of ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``AOI21x1``, ``OAI21x1`` and ``SDFHx1`` in one block a lane, centred on its scaler (part-place-1).

Pins
^^^^

The counts follow from the partition ports of the interface specification with ``LANES`` = 4.

=========== ====================================================================== ===== ======
Edge        Ports                                                                  Pins  Layer
=========== ====================================================================== ===== ======
north       ``clk``, ``srst_n`` (2), ``bc_uop`` (48), ``bc_coef`` (32),            446   M5
            ``bc_wdata`` (128), ``up_rdata`` (128), ``up_sum`` (84), ``up_exp``
            (6), ``scan_en``, ``test_mode`` (2), ``scan_in`` (8), ``scan_out`` (8)
west        ``win_in``                                                             64    M4
east        ``win_out``, at the heights of ``win_in``                              64    M4
south       none                                                                   0
=========== ====================================================================== ===== ======

``clk`` stands at the centre of the north edge (x = 31.74 um, on the nearest M5 track). The other north pins are placed in three regions from west to east: the lane 0 and 1 data (``bc_wdata[63:0]``, ``up_rdata[63:0]``), the common ports, and the lane 2 and 3 data. A strap pair (two 0.12 um straps 0.072 um apart, with signal spacing on both sides) spans 0.384 um and blocks 8 of the 43 M5 tracks in each 2.064 um strap pitch. Every second one of the 35 free tracks gives 17 pins per pitch, and each region is sized for that with 5% to spare (0.1275 um a pin):

============================== ===== =================
Region                         Pins  x (um)
============================== ===== =================
lanes 0 and 1 data             128   3.39 to 19.70
common ports                   189   19.70 to 43.80
lanes 2 and 3 data             128   43.80 to 60.12
============================== ===== =================

The pin placer puts the pins two M5 tracks (0.096 um) apart wherever the straps allow, closer than the regions assume, so each group fills only part of its region. In part-place-1 the north pins spanned x = 7.16 to 56.32 um.

Top
---

Outline
^^^^^^^

The top's floorplan script sizes the bounding box from the partition's abstract. The partitions stand 2 um from the west and south edges, rounded up to the partition grid (2.16 um). The partition pitch is ``W`` + 10 um rounded up to 0.432 um, which makes every channel 10.368 um when ``W`` is on that grid. East of ``u_part3`` a margin of 8 um is left for ``win_wrap``, rounded up so that the width is a multiple of two sites (8.1 um). The band above the partitions is 12 um rounded down to a row (11.88 um), because the strip under the notch is a channel between partitions and may not exceed 12 um. The height is twice the band height:

.. math::

   \text{width} = 2.16 + 4W + 3 \times 10.368 + 8.1 = 41.364 + 4W, \qquad \text{height} = 2 \, (2.16 + H + 11.88) = 2H + 28.08

The bounding box is split into quadrants at its centre, which is the inner corner of the L. The program-control partition occupies the upper east quadrant, which is the notch. The die outline is the L itself. Its rows stop two rows (0.54 um) short of the notch's edges, because the grid generator drops a follow-pin rail that lies on a notch edge.

=============================== ===================== ===================== =====================================
Partition abstract              Die (um)              Inner corner (um)     Source
=============================== ===================== ===================== =====================================
62.208 x 125.280 um (trial)     290.196 x 279.180     (145.098, 139.590)    top-place-1
63.504 x 127.440 um             295.380 x 282.960     (147.690, 141.480)    derived, placed since top-final-2
=============================== ===================== ===================== =====================================

Run top-place-1 was floorplanned on an earlier trial abstract of the partition. With the partition of part-place-1 the same rules give the regions below, and every top run from top-final-2 on was floorplanned with them. The first estimate of 308 x 296 um came from 67 x 134 um partitions by the same formulas.

======================== ================== ================== ================================================
Region                   x (um)             y (um)             Contents
======================== ================== ================== ================================================
west margin              0 to 2.160         2.160 to 129.600   drop of the wrap wires to ``u_part0.win_in``
south margin             0 to 295.380       0 to 2.160         none
``u_part0``              2.160 to 65.664    2.160 to 129.600   partition
channel                  65.664 to 76.032   2.160 to 129.600   window link, wrap repeaters
``u_part1``              76.032 to 139.536  2.160 to 129.600   partition
channel                  139.536 to 149.904 2.160 to 129.600   window link, wrap repeaters
``u_part2``              149.904 to 213.408 2.160 to 129.600   partition
channel                  213.408 to 223.776 2.160 to 129.600   window link, wrap repeaters
``u_part3``              223.776 to 287.280 2.160 to 129.600   partition
``win_wrap`` margin      287.280 to 295.380 2.160 to 129.600   ``win_wrap``
strip                    0 to 295.380       129.600 to 141.480 broadcast and read-out stages, repeaters
upper west quadrant      0 to 147.690       141.480 to 282.960 hub, FIFOs, APB registers
notch                    147.690 to 295.380 141.480 to 282.960 program-control partition (outside the cluster)
======================== ================== ================== ================================================

The partition origins sit on the same 0.432 um and 2.16 um grid as the partition's own outline, so that the partitions' pins land on the top's tracks. The 2.16 um west margin is kept so that the wrap wires can drop from M6 to ``u_part0``'s window pins outside the partition.

The strip is 11.88 um from the partitions' north edges to the notch floor, within the 12 um limit for channels. The floorplan script rounds the band height down to a row and stops with an error if the strip would exceed 12 um. Every top run from top-final-2 on has this strip, and the floorplan check of the top holds it (see Floorplan rules).

Lower band
^^^^^^^^^^

The partitions stand in a row, unmirrored, so each ``win_out`` faces the next partition's ``win_in`` across a channel at the same height and the link is a straight 10.368 um M4 wire. ``u_part2`` and ``u_part3`` lie wholly under the notch, and the strip is the only top-level area between them and the program-control partition.

The strip holds a broadcast stage and a read-out stage for each partition, fenced directly above it from 1 um above the partition to 0.54 um below the notch floor (a fence of ``W`` x 10.61 um). Every partition therefore receives operations and coefficients after the same number of cycles over wires of similar length. A strip's stages are one flip-flop for each of the partition's 427 functional north ports, which as ``SDFHx1`` cells take 156 um2, 23% of the 674 um2 fence.

The north ports of ``u_part2`` and ``u_part3`` (2 x 427 signals) pass the inner corner eastward. The strip carries 253 M4 and 189 M6 tracks, so these buses also run on M6 over the partitions and drop into the strip at their registers. In top-place-1 the trial global route overflowed (up to 51) at the channel mouths by the inner corner, where every bus to the east strips bends. The top's placement therefore holds each channel mouth, from 10 um below the partitions' north edges to the top of the strip, to 20% density while cells are placed, so that the repeaters spread along the strips. In top-cts-1 this left 197 and 56 repeaters in the two mouths, against 1,102 and 1,168 without it. The global route of top-final-2 had no overflow, with its tightest area (123%) at the mouth by ``u_part3``. That of top-final-6 ended with 7 tracks of overflow on 3 gcell edges, and the detailed router closed in its first call.

``win_wrap`` (32 flip-flops) is fenced in the 8.1 um margin east of ``u_part3``, from 1 um east of the partition to the die edge, beside ``u_part3.win_out[63:32]``. Its output returns to ``u_part0.win_in[31:0]`` on M6 over the four partitions, about 285 um. Without repeaters such a wire has 3.4 kohm and 50 fF (the ASAP7 platform's M6 values), an RC/2 of 85 ps, well inside the 578.8 ps input budget of ``win_in``. The partitions leave the top no rows, so repeaters that the slew limit asks for can stand only in the channels and the strip. The route crosses a channel every 73.9 um.

Upper west quadrant
^^^^^^^^^^^^^^^^^^^

The hub is placed at the inner corner. It holds the clock entry, the operation register, the sequencer, the coefficient store and the final reduction. At the corner the broadcast reaches the strips above the near partitions (``u_part1`` at 40 um, ``u_part2`` at 34 um from the corner to the strip's centre) and the far ones (``u_part0`` at 114 um, ``u_part3`` at 108 um) over alike distances on both sides.

The two ``fakeram7_256x32`` coefficient macros (8.36 x 42.0 um, R0, pins on the west edge facing the hub logic) stand one above the other against the notch's west edge. Their east edges stand at least 2 um west of the core's inset edge, with x rounded down to the 0.432 um grid, which puts them 2.82 um from the notch. The lower macro starts 20 um above the notch floor, which leaves the corner to the operation pins and the operation register, and the upper one 4 um above it, both rounded up to 2.16 um:

============================== ====================== ======================
Macro                          top-place-1            part-place-1 outline
============================== ====================== ======================
``u_coef_store.u_bank0``       (133.920, 159.840)     (136.512, 162.000)
``u_coef_store.u_bank1``       (133.920, 207.360)     (136.512, 209.520)
============================== ====================== ======================

The sample and result FIFOs and the APB registers have no region. In top-place-1 the top's logic gathered along the south of the quadrant between the west pins and the corner, and the APB logic near the north pins. The top's own logic is 2,990 um2 at synthesis after the FIFO change, coefficient macros included. That is 14% of the quadrant's 20,935 um2 even if all of it stood there. The quadrant's size is fixed by the SoC floorplan, and its empty rows take fill and decap cells.

The top's spare cells are 2% of its synthesized cells in 16 blocks of 15, four beside each of the sequencer, the final reduction and the two FIFOs, with the same kinds and ties as the partition's blocks. Each unit's cells are cut into four groups of equal count, and after the first placement a block is fixed on the free sites nearest the median place of each group.

Top pins
^^^^^^^^

The top's pins stand on every fourth track (0.192 um), M4 on vertical edges and M5 on horizontal ones. Positions are for the part-place-1 outline with the band rounded up. The final layout (top-final-6) has the band rounded down, as in Outline, so the pins on the west and notch edges stand lower, and the integration notes give their final spans.

========================================= ========================================================================== ===== ====== ========================
Edge                                      Ports                                                                      Pins  Layer  Span
========================================= ========================================================================== ===== ====== ========================
west (x = 0)                              ``smp_valid``, ``smp_ready``, ``smp_data``, then ``res_valid``,            260   M4     y 143.87 to 193.98
                                          ``res_ready``, ``res_data``
notch's west edge, facing east            ``clk`` and ``rst_n`` at the corner, ``op_valid``, ``op_ready``,           36    M4     y 143.87 to 150.59
(x = 147.69)                              ``op_data[31:0]``
notch floor, facing north (y = 141.48)    ``op_data[63:32]``                                                         32    M5     x 156.30 to 162.25
north (y = 282.96)                        ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,       103   M5     x 63.76 to 83.72
                                          ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``scan_en``,
                                          ``test_mode``, ``scan_in``, ``scan_out``
east, south                               none                                                                       0
========================================= ========================================================================== ===== ====== ========================

The west and corner pins start one grid step (2.16 um) above the notch floor. The sample and result pins stand at the south end of the quadrant's west edge. ``op_data[63:32]`` starts four grid steps (8.64 um) east of the corner, because every bus from the hub to the east strips bends in the strip's routing cells right at the corner and pins there would leave it no tracks to turn in.

Rectangular derivative
^^^^^^^^^^^^^^^^^^^^^^

A second SoC floorplan places program control north of each cluster and gives the cluster a rectangle. Release 4.0 is that derivative at 1228.8 MHz (``pvpu_top_rect``, ``make OUTLINE=rect``). It keeps the RTL, the synthesized top, the constraints of each mode and release 2.0's partition, unchanged, and changes the top's outline, floorplan and pins (``flow/top/floorplan_rect.tcl``). The lower band is the L's: the four partitions in a row, unmirrored, at the same origins, the 10.368 um channels with the window link straight across each, ``win_wrap`` in the 8.1 um margin east of ``u_part3`` and the strips fenced above their partitions as in the L (1 um above the partitions to 140.94 um).

Above the partitions a band holds the strips, the hub (operation register, sequencer, coefficient store and final reduction), both FIFOs, the APB registers and the spare blocks. In the L the strip lay between the partitions and program control, so it was a channel and the 12 um limit held it. In the rectangle the band lies inside the cluster's own outline and holds the top's logic and macros, as the L's upper west quadrant does, so it is the top's own area and not a channel. The 12 um limit holds the channels between the partitions only.

The width is the L's, ``41.364 + 4W`` = 295.38 um. The band takes the strip of the L, then the coefficient macros one grid step (2.16 um) up and 1 um more rounded up to a row:

.. math::

   \text{height} = 2.16 + H + 11.88 + 1.08 + 42.0 + 1.2 = H + 58.32

which is 185.76 um with ``H`` = 127.44 um, a band of 56.16 um and a die of 54,869.8 um2, under the 56,000 um2 of the derivative's limits and 66% of the L's bounding box. The west edge has to hold the 260 sample and result pins at the L's 0.192 um, 49.9 um of pins, which the band gives with 2.16 um below and 3.7 um above them. Its tracks are those of a 56 um band of the full width on M2 to M7, and of the strips on M4 as in the L, with M6 and M7 over the partitions.

A smaller outline was tried (rect-compact-1): both macros on the strips' level, bank 0 above the mouth of the channel between ``u_part1`` and ``u_part2`` and bank 1 above the west end of ``u_part2``, whose strip then starts east of it. The west pins then bound the height, 181.44 um for 53,593.7 um2 (2.3% less). That layout routed with no violation and met timing, but took 2,822 hold buffers against 1,128 and lost about 20 ps of setup at SS, since the result FIFO spread on both sides of the macros and across more clock leaves (rect-compact-1). The derivative keeps the taller band.

============================ ================== ================== ==============================================
Region                       x (um)             y (um)             Contents
============================ ================== ================== ==============================================
lower band                   0 to 295.380       0 to 129.600       partitions, channels, ``win_wrap``, as in the L
strips                       above each         130.600 to 140.940 broadcast and read-out stages
                             partition
coefficient macros           152.064, 172.800   142.560 to 184.560 bank 0 and bank 1, R0, pins west
band                         0 to 295.380       129.600 to 185.760 hub, FIFOs, APB registers, spares
============================ ================== ================== ==============================================

The kit's view of the coefficient macro allows no mirrored or turned copy, so both banks face west. Bank 0 stands 4 um east of the band's centre and bank 1 12 um further east, with its own pins in the gap. The hub is placed in front of bank 0, near the band's centre, because its single-cycle paths reach all four strips: samples pass from the sample FIFO through the sequencer (``hub_wdata``) to every strip and on to ``bc_wdata``, coefficients from the coefficient store to every strip, operations from the north edge through the sequencer to the strips, and results from the four adder trees through the final reduction and the result FIFO to the west edge. ``u_part0``'s window is fed only by ``win_wrap`` at the east end. A hub at the band's west end would put the strip above ``u_part3`` about 220 um away. In the released layout the sequencer's and the final reduction's cells centre on x = 138 um and the coefficient store's on 148 um. The cells of the strips above ``u_part0`` and ``u_part3`` centre 96 and 107 um from the sequencer's in x, where the L's strip above ``u_part3`` is 124 um from its sequencer (rect-place-1). The FIFOs lie along the west edge beside their pins, and the APB registers under their north pins. No unit but the strips and ``win_wrap`` has a region.

Every partition pin but the window's stands on the partitions' north edges, so no cell of the top belongs in the lower band's margins and channels. Soft placement blockages cover them during placement, the clock tree and routing (soft, since the tap cells stand in those rows), and the finishing stage removes them before fill. Without them the first placement put 41 of the hub's and the FIFOs' flip-flops there, down to the die's south edge, and the top took 2,928 hold buffers (rect-place-1).

The pins stand on every fourth track as in the L:

========================================= ========================================================================== ===== ====== ========================
Edge                                      Ports                                                                      Pins  Layer  Span (um)
========================================= ========================================================================== ===== ====== ========================
west (x = 0)                              ``smp_valid``, ``smp_ready``, ``smp_data``, then ``res_valid``,            260   M4     y 131.76 to 182.03
                                          ``res_ready``, ``res_data``
north (y = 185.76)                        ``pclk``, ``presetn``, the APB ports, then ``scan_en``, ``test_mode``,     173   M5     x 123.26 to 156.83
                                          ``scan_in``, ``scan_out``, then ``clk``, ``rst_n``, ``op_valid``,
                                          ``op_ready``, ``op_data``
east, south                               none                                                                       0
========================================= ========================================================================== ===== ====== ========================

Samples and results keep the west edge, as in the L, beside the FIFOs. The north edge faces program control, so the operation port and the APB port stand there, and the north pins are centred 12 um west of bank 0, on the hub. ``clk`` and ``rst_n`` stand between the scan pins and the operation port, at x = 143.77 um, so the tree starts above the hub's registers, and the operation word runs straight down to the operation register. ``scan_en`` and ``test_mode`` reach every partition and every flip-flop of the top, so they enter near the centre with the scan pins.

The floorplan check of the rectangle (``make OUTLINE=rect top-floorplan``) holds its placement to a rectangle of four corners within the area limit, the partitions west to east at one height and unmirrored with margins of at least 2 um, channels of 10 to 12 um, every ``win_wrap`` cell in its margin of at least 8 um, both coefficient macros inside the band and over no partition, and no top cell over a partition. It fails on a die raised past the area limit, on a notched die, on a macro sunk into the partition row, on a cell placed over a partition and on a channel 3 um wider (``make OUTLINE=rect top-floorplan-negative``). The top's via stacks land on the partitions' straps at the points that the partition's own drop analysis takes (``make OUTLINE=rect top-landings``), since the partitions keep their origins and the M8 mesh its pitch.

Routing layers
--------------

===== =========== ======================================== ===================================================
Layer Direction   Partition                                Top
===== =========== ======================================== ===================================================
M1    vertical    cell pins, supply rails                  cell pins, supply rails
M2    horizontal  supply rails, signals                    supply rails, signals
M3    vertical    signals                                  signals
M4    horizontal  signals, west and east pins              signals, west and notch-edge pins
M5    vertical    signals, strap pairs, north pins         signals, straps over the top's rows, north and
                                                           notch-floor pins
M6    horizontal  not used                                 signals, also over the partitions
M7    vertical    not used                                 signals, also over the partitions
M8    horizontal  not used                                 supply mesh only, landing on the partitions' straps
M9    vertical    not used                                 supply mesh only, fed at the SoC's bumps
===== =========== ======================================== ===================================================

Signals are routed on M2 to M5 in a partition and on M2 to M7 at the top, whose clock nets take M5 to M7. Over a partition the top uses M6 and M7 only, so the partition's M1 to M5 stay its own.

Port budgets
------------

Each partition is timed alone, with the delay outside its ports set as below. Every budget counts from the mean clock arrival at the partition's registers, in ``func``, and every minimum delay is 0 ps. The 25 ps setup uncertainty is set on the clock, so a port's share inside the partition is 788.8 ps (813.8 - 25) less the delay outside.

North ports
^^^^^^^^^^^

The broadcast and read-out ports meet a strip register outside the partition, and are registered inside it.

=========================================================== ===== ================ ====================
Ports                                                       Dir   Outside (ps)     Inside (ps)
=========================================================== ===== ================ ====================
``srst_n``, ``bc_uop``, ``bc_coef``, ``bc_wdata``           in    500              288.8
``up_rdata``, ``up_sum``, ``up_exp``                        out   500              288.8
=========================================================== ===== ================ ====================

The scan ports (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) are not registered and take 40% of the period outside, 325.5 ps in ``func`` and 4 ns in ``shift``. In the 1351.68 MHz grade the scan outputs take 490 ps from release 3.1 on (specification, Grades). The 500 ps outside cover the strip register's clock-to-output or setup and the wire between the strip and the partition's pin. In the flat timing of top-final-2 on extracted parasitics (flat-timing-1) the paths from the strips into ``u_part2`` and ``u_part3`` had +144.7 and +271.4 ps of slack at SS, where top-place-1 had estimated +480 and +481 ps on the partitions' trial views. The flat timing of the final layout (flat-timing-4) meets every path but does not list these.

Window link
^^^^^^^^^^^

The link from a partition's register-file read data to the W registers of the next partition is a single-cycle path. Its 813.8 ps are split as follows:

=============================== ======== ===========================================================
Part                            ps       Contents
=============================== ======== ===========================================================
``clk`` to ``win_out``          430      macro clock-to-output (252), read multiplexer, lane 3 output
                                         select and 15.9 um to the east edge
channel                         10       10.368 um of M4 (211 ohm, 2.0 fF)
``win_in`` to W                 210      15.9 um to lane 0's W registers, window multiplexer, setup
setup uncertainty               25
clock OCV and skew              35       between the registers of the two partitions
margin                          103.8
total                           813.8
=============================== ======== ===========================================================

The macro's 252 ps is its typical-view clock-to-output of 218 ps with the 10% derate for a typical-only view and 5% OCV (218 x 1.10 x 1.05). The macro's clock pin is balanced with the partition's registers, so it counts from the mean arrival too.

The partition takes the other side's share, the channel, the clock allowance and the margin as the delay outside its port:

============== ================ ===================================
Port           Delay (ps)       Derivation
============== ================ ===================================
``win_out``    output, 358.8    813.8 - 25 - 430
``win_in``     input, 578.8     813.8 - 25 - 210
============== ================ ===================================

Hold across the link depends on the skew between the two partitions, so it is judged in the flat timing of the link, which also gives the true setup margin of every hop and of both ``win_wrap`` paths. At the top, ``win_wrap`` captures ``u_part3.win_out[63:32]`` across the 8.1 um margin, after the 430 ps of ``u_part3``. Its output reaches ``u_part0.win_in[31:0]`` over about 285 um within the 578.8 ps input delay, less the clock-to-output of ``win_wrap``.

The partition's figures below are from placement with ideal clocks. The others are from the flat timing of both levels at SS, on extracted parasitics with the clock trees built. All rest on the typical-only macro view, so they are estimates:

=========================================== ========================= ==============
Path                                        Figure                    Run
=========================================== ========================= ==============
``clk`` to ``win_out`` in the partition     367 ps of 430 ps          part-place-1
``win_in`` to the W registers               +80 ps slack              part-place-1
window hops between partitions              +236.2 ps slack or more   flat-timing-4
``u_part3`` to ``win_wrap``                 +229.0 ps slack           flat-timing-4
``win_wrap`` to ``u_part0``                 +109.4 ps slack           flat-timing-4
=========================================== ========================= ==============

Placement had estimated +309, +298 and +203 ps for the last three (top-place-1). With the ECO partition the hops have +232.3 ps or more and ``win_wrap`` to ``u_part0`` +109.2 ps (eco-part-2).

The 1351.68 MHz grade
^^^^^^^^^^^^^^^^^^^^^

At 739.8 ps a port's share inside the partition is 714.8 ps less the delay outside. Release 2.0's layout timed at that period (r30-gap-1) set the split. The strips' side of the broadcast paths took about 300 ps from the mean arrival, the window link's other partition gave ``win_in`` about 200 ps, and ``win_wrap``'s output reached ``u_part0`` about 490 ps after the mean arrival. The shares outside are therefore:

============================================ ===== ============= =======================================
Ports                                        Dir   Outside (ps)  Inside (ps)
============================================ ===== ============= =======================================
``srst_n``, ``bc_uop``, ``bc_coef``,         in    440           274.8
``bc_wdata``
``up_rdata``, ``up_sum``, ``up_exp``         out   440           274.8
``win_out``                                  out   300           414.8 from ``clk`` to ``win_out``
``win_in``                                   in    500           214.8 from ``win_in`` to W, with setup
============================================ ===== ============= =======================================

The window link then takes 414.8 + 214.8 ps of the 714.8 ps, which leaves 85.2 ps for the channel, the clock skew between the two partitions and a margin. ``win_wrap``'s path to ``u_part0`` keeps about 10 ps inside its 500 ps. Flat timing of the grade's layouts holds both sides of every budget at once.

Repair margins
^^^^^^^^^^^^^^

Both levels repair setup and hold at SS and FF with a margin above zero slack, because the flat timing of the cluster and sign-off's own extraction read each path a little differently from the flow. The partition keeps 5 ps of setup and 10 ps of hold margin at each repair, after the clock tree and on the global routes. The top keeps these margins:

=============================== ======================== ============= ============
Repair                          Parasitics               Setup margin  Hold margin
=============================== ======================== ============= ============
after the clock tree            placement estimates      10 ps         5 ps
on the global routes            global routes            5 ps          5 ps
on the detailed routes          extracted                5 ps          8 ps
=============================== ======================== ============= ============

Sign-off's extraction read up to 5.9 ps less hold than the flow's on the scan links in the strips (top-hold-1), so the repair on extracted parasitics keeps 8 ps of hold. In the first build of release 2.0's top a hold margin of 10 ps at every repair took 4,036 hold buffers on the global routes and left 496 violations after the router (r20-build-1), so the two earlier repairs keep 5 ps.

Clocks
------

``clk`` and ``rst_n`` enter on the notch's west edge at the inner corner, beside the hub. The top's tree takes each partition's ``clk`` pin, at the centre of the partition's north edge (x = 31.74 um in the partition, y = ``H``), as a sink whose insertion delay is the partition's own, read from its timing views. The top's registers (the hub, the strips, the FIFOs and ``win_wrap``) are then clocked at the same mean arrival as the registers inside the partitions, and the port budgets of both levels hold at once. For the part-place-1 outline the clock pins of ``u_part1`` and ``u_part2`` are 54 and 48 um from the entry (Manhattan distance), and those of ``u_part0`` and ``u_part3`` are 128 and 122 um.

The tree is built to a skew of 40 ps and a leaf slew of 60 ps at SS and then evened out to 20 ps. The tree builder keeps about 40 ps back for routing, and held to 20 ps it once left the east strips 56 ps late (top-cts-2, top-final-4). On the first global routes the skew had grown to 108.5 ps, so the route stage evens the tree out again before its repairs, which brought it to 64.3 ps (top-final-6). In top-final-6 the top's registers spread over 58.2 ps at SS and the partitions' mean arrivals lie 2.2 to 16.1 ps before the top's mean. The top's sign-off measured 20.3 ps of skew at its port registers (top-signoff-4).

Flat timing counts the port budgets from the registers of both levels, and the top's own timing from the top's registers alone, so the two agree only while the partitions' registers arrive with the top's. After detailed routing the route stage therefore measures each partition on the extracted wires, as its pin's arrival plus the insertion delay of its view against the top's register mean. A partition that is more than 20 ps early at SS gets a ``BUFx4_ASAP7_75t_R`` before its ``clk`` pin, just outside its north edge, and the routed repair then runs on the new clocks. One buffer moves a partition 35 to 44 ps later at SS and 17 to 22 ps at FF. In release 3.2 the evening on the global routes leaves the partitions 24 to 45 ps early at SS, and each takes one buffer, which sets them at -2.9 to +15.5 ps at SS and +10.8 to +22.5 ps at FF (part-clock-1). Releases 2.2 and 4.2 take none.

Each coefficient macro's clock passes a clock gate of its own, opened by the macro's chip enable (specification, Coefficient store). A macro's clock pin loads the gate with 25 fF, which gave an ``ICGx1`` 382 ps of slew, so the clock tree stage makes each of these gates an ``ICGx4``. Left on ``clk``, the gates would get a tree of their own from the tree builder, clocked far from the hub's registers. The gates' clock pins are therefore disconnected from the clock while the tree is built. Afterwards each gate is placed beside its macro's clock pin, on the parent net of the nearest ungated leaf of the register tree, in the place of the copy of that leaf's buffer that releases 1.0 and 1.1 used. The macro's clock then passes as many cells as the registers' clock does.

In the partition each register-file macro's ``rclk`` and ``wclk`` pass clock gates of their own (specification, Register file), with the same 25 fF load, so they too become ``ICGx4``. The gates' clock pins leave the clock before the partition's tree is built and afterwards hang on the register tree through one ``BUFx12f`` a macro, placed beside the macro's gates. The buffer is driven from the level of the tree that brings the macro's clock pins nearest to the registers' mean arrival at SS, which is why the window link counts the macro's clock-to-output from that mean.

The 35 ps for clock OCV and skew on the window link holds while

.. math::

   s + 0.10 L \le 35 \text{ ps}

where ``s`` is the skew between the two partitions' registers and ``L`` the clock latency below their last common buffer (5% late on the launch side and 5% early on the capture side). ``L`` contains the whole insertion delay of the partition's own tree. At zero skew it may be at most 350 ps.

``pclk`` enters on the north edge and clocks the APB registers and their synchronizers only. In ``shift`` both clocks run at 10 ns on the same trees.

Power and IR drop
-----------------

Static IR drop is at most 3% of the supply on each rail, shared between the levels because their drops add:

============= ======= ==============
Level         Share   At 0.70 V
============= ======= ==============
partition     1.0%    7.0 mV
top           2.0%    14.0 mV
total         3.0%    21.0 mV
============= ======= ==============

The drops are analysed at the typical corner (0.70 V) with the workload's activity. Each ``fakeregfile_128x64`` draws 2.0 mW and each ``fakeram7_256x32`` 1.2 mW.

Partition grid
^^^^^^^^^^^^^^

The partition's grid is M1 and M2 rails under M5 strap pairs, one VDD and one VSS strap of 0.12 um, 0.072 um apart, every 2.064 um (43 M5 tracks). That is the widest pitch on the M5 tracks that puts four straps of each rail over every 8.36 um macro (8.36 / 4 = 2.09 um). The pairs are placed symmetric about the centre line, where the inner macros abut and a strap would find no macro stripe to join. A pair within 0.3 um of the west or east edge would block the M4 window pins with its via stacks, so the pattern then moves by half a pitch. At ``W`` = 63.504 um it needs no move, and the 30 pairs start at x = 1.68 um. The macros' own M4 stripes join the straps that cross them. The straps are the partition's supply pins.

Top grid
^^^^^^^^

============================ ======= ================ ================== =========================================
Layer                        Width   Pitch per rail   VDD to VSS         Role
============================ ======= ================ ================== =========================================
M1, M2                       0.018   every row                           follow-pin rails
M5                           0.12    5.4              2.7                straps over the top's rows
M5 over coefficient macros   0.12    2.16             1.08               join the macros' M4 supply bars
M8                           1.6     5.4              2.7                mesh, lands on the partitions' M5 straps
M9                           1.6     5.4              2.7                mesh, fed at the bumps
============================ ======= ================ ================== =========================================

Widths and pitches are in micrometres. M8 and M9 straps stand 1.1 um apart, above the deck's 1.0 um spacing for long M8 and M9 edges. Each via stack from M8 down to M5 has pads on M6 and M7 and keeps eight rows of cuts at a 0.078 um pitch (the V6 spacing rule). Its M6 pad is then 0.60 um tall, within the deck's 0.64 um limit on the height of an M6 shape (M6.W.2), and each M7 pad encloses the V7 cuts at both ends (V7.M7.EN.1). A full array under a 1.6 um strap broke both rules in top-signoff-2, and the eight-row stacks of top-final-6 pass the DRC check (top-signoff-4). Each stack blocks the M6 tracks under 0.6 um of its M8 strap, 22% of M6 over the partitions at this pitch.

Relative to a partition's origin, the top's M8 strap centres lie at y = 1.89 + 5.4k um for VDD and y = 4.59 + 5.4k um for VSS. The via stacks land on the partition's M5 straps at those heights, 24 VDD and 23 VSS landings on each strap of a 127.44 um partition. The partition's own analysis takes those landing points as its supply sources, never the whole length of a strap, because between two landings a strap carries the current of everything below it. The flow writes them from the top's built grid into the partition's sign-off configuration (``make signoff/pvpu_part_sources.toml``).

The top's analysis reads the partition as a block that draws its own sign-off's power, and sinks that current at the middle of each of the block's supply pin shapes. With the partition's whole M5 straps as pins, all of a partition's current was drawn in one row at mid-height, and the top was charged with 2.7 um of 0.12 um strap between that row and the nearest landings, which belongs to the partition's share. The top therefore reads a copy of the partition's abstract whose supply pins are 0.12 x 1.6 um pads at the landings (``flow/top/supply_pins.py``). The straps stay under the abstract's M5 obstruction, and the top is judged up to the landings, which is where the partition's own analysis starts. On the routed layout of top-final-4 with this grid, the top dropped 5.29% on VDD with the whole straps as pins and 0.67% with the pads. On top-final-6 the top's sign-off gives 0.62% on VDD and 1.02% on VSS with the pads (top-signoff-4), and 1.41% at most with the partition's own drop added (``make ir-split``).

Strap drop under a macro
^^^^^^^^^^^^^^^^^^^^^^^^

A macro draws its current ``I = P/V`` evenly along its height ``h``, shared by ``n`` straps of resistance ``r`` per micrometre. Between two landing points ``s`` apart (``s`` no more than ``h``) the drop is

.. math::

   \Delta V = \frac{I \, r \, s^2}{8 \, n \, h}

For a register-file macro, ``I`` = 2.0 mW / 0.70 V = 2.86 mA, ``n`` = 4 and ``h`` = 33.6 um. The ASAP7 platform's M5 resistance of 19.3 ohm/um at 0.024 um (0.463 ohm per square) gives ``r`` = 3.86 ohm/um for a 0.12 um strap.

=================================== ============= =====================================
Landings of each rail               Drop          Remark
=================================== ============= =====================================
33.6 um (the macro's ends only)     11.6 mV       over the partition's 7.0 mV share
16.8 um                             2.9 mV        widest spacing allowed
10.8 um                             1.2 mV        0.17%
5.4 um (the top's M8 pitch)         0.3 mV        0.04%, leaves 6.7 mV for rails and logic
=================================== ============= =====================================

A coefficient macro (1.71 mA, 42.0 um tall) under three or four of its own M5 straps per rail, with the same 5.4 um landings, drops 0.15 to 0.2 mV of the top's share.

Bumps
^^^^^

The top's M8 and M9 mesh carries power only. It is fed at the SoC's bumps, modelled as 16 um pads on a 50 um pitch for each rail in a checkerboard, with VDD pads centred at 25 + 50i um and VSS pads at 50 + 50i um in x and y. A pad joins the M9 straps of its net that lie wholly under it along the pad's height, so the IR analysis takes points every 1.6 um along those stretches as its sources. The outline holds 27 VDD and 16 VSS pads, and the list that the flow generates from the built grid holds 720 VDD and 460 VSS points.

Threshold voltages
------------------

Synthesis maps to LVT and RVT cells only. SLVT cells come in only as swaps on paths that fail after placement, such as the multiplier's carry-save stage, which misses the period at RVT. SLVT cells are at most 32% of the cells at each level and in the cluster:

=========== ================== ===================================== ==============
Level       Cells              Run                                   SLVT at most
=========== ================== ===================================== ==============
partition   22,231 placed      part-place-1                          7,113
top         25,199 placed      top-place-1, before the FIFO change   8,063
cluster     114,123            four partitions and the top           36,519
=========== ================== ===================================== ==============

The share counts instances of standard cells (SLVT cells end in ``_SL``), without fill, decap and tap cells and without macros. Each level within 32% keeps the cluster within 32%, but the cluster is still counted. Part-place-1 placed 42% LVT, 58% RVT and no SLVT cells, and the partition had no SLVT cell before the rounding ECO. The ECO gave 721 cells on its failing paths their SLVT flavour (eco-part-2), 3.04% of the partition's logic cells (eco-part-signoff-1).

Floorplan rules
---------------

The floorplan check holds each placed partition to these rules:

============================ ===================================================================
Rule                         Value
============================ ===================================================================
outline                      ``W`` on 0.432 um and ``H`` on 2.16 um, ``H/W`` = 2.0 within 0.1
starting utilization         53.1% to 54.0% (the floorplan's cells, taps and macros over the core)
macros                       the four register files in one row, south edge at ``2H/3``
                             rounded down to 2.16 um, positions and orientations as in the
                             macro table, pin edges of each pair facing their channel
keep-out                     1.08 um along each macro's pin edge
window pins                  same heights on both edges, 0.192 um apart with bit 63 highest,
                             below the macro row
partition pins               north 446 on M5, west 64 on M4, east 64 on M4, none south,
                             ``clk`` within 1.032 um of the north edge's centre, north pins in
                             the three groups in order, no signal pin above M5
scan                         8 chains, every scan flip-flop on exactly one
============================ ===================================================================

The top's floorplan script builds the top as below, and stops with an error if a channel exceeds 12 um:

============================ ===================================================================
Rule                         Value
============================ ===================================================================
top outline                  the L of the outline formulas, partitions unmirrored in a row
channels                     10.368 um between partitions, at most 12 um
strip                        11.88 um, within the 12 um limit (see Outline)
``win_wrap`` margin          8.1 um
top pins                     per edge as in the top pin table
routing layers               partition signals up to M5, top signals up to M7,
                             M8 and M9 supply only
supply landings              top M8 straps of each rail 5.4 um apart over the partitions,
                             at most 16.8 um
============================ ===================================================================

The floorplan check of the top (``make top-floorplan``) holds the placed top to the first four rules, with channels of 10 to 12 um, a strip of 11 to 12 um and a ``win_wrap`` margin of at least 8 um that holds every ``win_wrap`` cell. It also requires the notch to be empty, the partitions to stand west to east at one height and the west and south margins to be at least 2 um. The top pins, routing layers and supply landings are not part of it. On the placement of top-final-6 it reads 10.368 um for every channel, 11.880 um for the strip and 8.100 um for the ``win_wrap`` margin, and it fails when ``u_part2`` is moved 3 um east (``make top-floorplan-negative``).
