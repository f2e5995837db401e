Floorplan, clocks and budgets
=============================

The cluster is an L around the program-control partition of the DSP, which owns the upper east quadrant of the cluster's bounding box. The lower band holds the four partitions in a row, unmirrored, with a strip of top-level logic above them. The upper west quadrant holds the rest of the top. The window link runs west to east through the partitions at one height and returns from the east end to ``u_part0`` through one register, ``win_wrap``.

The sizes in this chapter are estimates from 28,000 cells per partition at 0.13 um2 a cell. They are redone from the first synthesis with the formulas given here, and every position that depends on them is written in terms of the partition width ``W`` and height ``H``. Coordinates are in micrometres from the south-west corner of the partition or of the cluster's bounding box, with x to the east and y to the north.

Partition
---------

Size
^^^^

The partition is twice as tall as it is wide and starts at 54% utilization, counting cells and macros over the core:

.. math::

   A_{core} = \frac{A_{cells} + 4 A_{rf}}{0.54}, \qquad W = \sqrt{A_{core} / 2}, \qquad H = 2 W

``A_cells`` is the standard-cell area that the floorplan places: the synthesized netlist with every flip-flop counted as its scan version, the spare cells and the tap cells. ``A_rf`` is the area of one ``fakeregfile_128x64`` macro. ``W`` is rounded up to a multiple of 0.432 um, where the 0.054 um sites and the 0.048 um M5 tracks coincide. ``H`` is then ``A_core / W`` rounded up to a multiple of 2.16 um, where the 0.27 um rows and the 0.048 um M4 tracks coincide. The rounding costs at most 2.16 um of height, so the utilization stays between 53.1% and 54.0%. The outline is the core, since the partition has no power ring.

================================ ====================== ==========================
Quantity                         Estimate               Source
================================ ====================== ==========================
cells                            28,000                 first synthesis
area per cell                    0.13 um2               first synthesis
``A_cells``                      3,640 um2              28,000 x 0.13
``A_rf``                         280.9 um2              8.36 x 33.6 um (LEF)
four macros                      1,123.6 um2            4 x ``A_rf``
``A_core``                       8,821 um2              formula above
``W`` x ``H``                    66.4 x 132.8 um        formula above
``W`` x ``H``, rounded           66.528 x 133.92 um     grid rounding
utilization                      53.5%                  4,763.6 / 8,909.4
================================ ====================== ==========================

The figures below use 67 x 134 um for readability.

Macro row and pin channels
^^^^^^^^^^^^^^^^^^^^^^^^^^

The four register-file macros stand in a row in the upper third of the partition. The south edge of the row is at ``2H/3`` rounded down to a multiple of 2.16 um (88.56 um), so that the macros' M4 pins lie on the M4 tracks and the macros on the rows. This leaves 11.8 um (43 rows) above the macros for the registers of the north ports and the adder tree.

Each half of the partition holds one pair of macros, with both macros' pins facing a pin channel between them. The pins of a ``fakeregfile_128x64`` lie on M4 along its west edge, so the macro west of a channel is mirrored about the y axis (MY) and the macro east of it is not (R0). Both pairs are the same arrangement, shifted by ``W/2``:

================= ====== ======================= ==========================
Instance          Orient x (um)                  Function
================= ====== ======================= ==========================
``u_rf_b0_h0``    MY     0 to 8.36               bank 0, lanes 0 and 1
``u_rf_b1_h0``    R0     25.14 to 33.5           bank 1, lanes 0 and 1
``u_rf_b0_h1``    MY     33.5 to 41.86           bank 0, lanes 2 and 3
``u_rf_b1_h1``    R0     58.64 to 67             bank 1, lanes 2 and 3
================= ====== ======================= ==========================

The outer macros stand against the west and east edges, and the inner macros abut at the centre line. Each pin channel is therefore ``W/2 - 2 x 8.36`` = 16.78 um wide and centred on ``W/4`` (16.75 um) or ``3W/4`` (50.25 um). A keep-out of 1.08 um (20 sites) along each pin edge leaves 14.62 um of rows in the channel. Rows shorter than 14 um beside a macro get no tap cells from the standard tap insertion, so the keep-out must not grow beyond 1.39 um without taps being placed in the channel by the floorplan script.

The channels hold the read multiplexers, W0 and W1, the write-data and mask registers and the scalers of their two lanes. A channel also serves the 292 inputs of its two macros, each of which needs 50 ps of hold at every corner (the macro's timing view), so room is kept there for hold buffers.

Window pins
^^^^^^^^^^^

``win_in`` (west edge) and ``win_out`` (east edge) sit just south of the macro row and its keep-out, on every fourth M4 track (0.192 um), so the 64 pins of each port span 12.3 um. Bit ``k`` of ``win_in`` is at the height of bit ``k`` of ``win_out``, with bit 63 highest. The outer macro of each pair blocks M1 to M4 between its pin channel and the edge, so a window pin at the height of the channels would need a detour around the macro. Lane 0's W registers stand at the south end of the west channel and lane 3's output select at the south end of the east channel, each ``W/4`` = 16.75 um from its window pins.

Lanes, adder tree and spare cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The multipliers and accumulators of lanes 0 to 3 are columns from west to east below the window pins, each ``W/4`` = 16.75 um wide. Lanes 0 and 1 lie under the west channel, which is centred on their common boundary, and lanes 2 and 3 under the east channel. The adder tree is placed in the rows above the macro row near the centre of the north edge, beside the ``up_sum`` pins. Its inputs from the lane columns cross the macro row on M5, which the macros leave free.

Spare cells (2% of the cells, 560 at the estimate) are spread beside the four scalers, about 140 beside each. They are inverters, NAND, NOR, XOR, AOI and OAI gates and flip-flops, with their inputs tied, and they count in ``A_cells``.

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

The north pins stand on every second free M5 track between the partition's M5 straps. A strap pair (two 0.12 um straps 0.072 um apart, with signal spacing on both sides) spans 0.384 um and blocks 8 of the 43 tracks in each 2.064 um strap pitch. That gives 17 pins per pitch and a span of 54.1 um for the 446 pins, centred on the edge. They are placed in three groups from west to east: the lane 0 and 1 data (``bc_wdata[63:0]``, ``up_rdata[63:0]``), the common group with ``clk`` at ``W/2``, and the lane 2 and 3 data.

Top
---

Outline
^^^^^^^

The bounding box is set by the lower band:

.. math::

   \text{width} = 2 + 4W + 3 \cdot 10 + 8 = 308, \qquad \text{band height} = 2 + H + 12 = 148, \qquad \text{height} = 2 \cdot 148 = 296

It is split into quadrants of 154 x 148 um. The program-control partition occupies the upper east quadrant, which is the notch of the L. The inner corner of the L is at (154, 148).

======================== ============== ============== ================================================
Region                   x (um)         y (um)         Contents
======================== ============== ============== ================================================
west margin              0 to 2         2 to 136       tie cells of ``u_part0.win_in[63:32]``
south margin             0 to 308       0 to 2         none (the band's spare height)
``u_part0``              2 to 69        2 to 136       partition
channel                  69 to 79       2 to 136       window link, wrap repeaters
``u_part1``              79 to 146      2 to 136       partition
channel                  146 to 156     2 to 136       window link, wrap repeaters
``u_part2``              156 to 223     2 to 136       partition
channel                  223 to 233     2 to 136       window link, wrap repeaters
``u_part3``              233 to 300     2 to 136       partition
``win_wrap`` margin      300 to 308     2 to 136       ``win_wrap``
strip                    0 to 308       136 to 148     broadcast and read-out stages, repeaters, clock root
upper west quadrant      0 to 154       148 to 296     hub, FIFOs, APB registers
notch                    154 to 308     148 to 296     program-control partition (outside the cluster)
======================== ============== ============== ================================================

The partition origins sit on the same 0.432 um and 2.16 um grid as the partition's own outline, so that the partitions' pins land on the top's tracks. The channels are therefore 10 um to 10.43 um wide, and the strip 12 um, within the 12 um limit for channels between partitions. The 2 um west margin is kept so that the wrap wires can drop from M6 to ``u_part0``'s window pins outside the partition. When ``W`` and ``H`` are redone, the box follows from the same formula and the channel, strip and margin widths stay.

Lower band
^^^^^^^^^^

The partitions stand in a row, unmirrored, so each ``win_out`` faces the next partition's ``win_in`` across a channel at the same height and the link is a straight 10 um M4 wire. ``u_part2`` and ``u_part3`` lie wholly under the notch, and the strip is the only top-level area between them and the program-control partition.

The strip holds a broadcast register and a read-out register for each partition, placed directly above it, so that every partition receives operations and coefficients after the same number of cycles over wires of similar length. It also holds the lockup latches at the partitions' scan entries, the repeaters and the root of the clock tree. If every functional north port of a partition were registered there, its 426 scan flip-flops (0.36 um2 each) would fill 155 um2 of the 804 um2 above it, or 19%.

The north ports of ``u_part2`` and ``u_part3``, up to 2 x 426 = 852 signals, pass the inner corner eastward. The strip carries 250 M4 and 187 M6 tracks, so these buses also run on M6 over the partitions and drop into the strip at their registers.

``win_wrap`` (32 flip-flops) stands in the 8 um margin east of ``u_part3``, beside ``u_part3.win_out[63:32]``. Its output returns to ``u_part0.win_in[31:0]`` on M6 over the four partitions, about 300 um. Without repeaters such a wire has 3.6 kohm and 53 fF (the ASAP7 platform's M6 values), an RC/2 of 94 ps, well inside the 578.8 ps input budget of ``win_in``. Repeaters that the slew limit asks for stand in the channels, which the route crosses every 77 um. Rows in the channels and margins are shorter than 14 um, so the floorplan script places a tap cell in each row that holds cells.

Upper west quadrant
^^^^^^^^^^^^^^^^^^^

The hub is placed at the inner corner. It holds the clock entry, the operation register, the sequencer, the two ``fakeram7_256x32`` coefficient macros (8.36 x 42.0 um) and the final reduction. At the corner the clock enters directly above the root of its tree, and the broadcast reaches the strip above the near partitions (``u_part1`` at 41.5 um, ``u_part2`` at 35.5 um) and the far ones (``u_part0`` at 118.5 um, ``u_part3`` at 112.5 um) over alike distances on both sides. The decoded operations arrive on the notch edges beside it.

The sample and result FIFOs stand at the south-west of the quadrant beside their pins on the west edge, and the APB registers at the north edge beside the APB pins. The top's own logic and macros take about 2,500 um2 (14,000 cells at 0.13 um2 and 702 um2 of coefficient macros), 11% of the quadrant's 22,792 um2. The quadrant's size is fixed by the SoC floorplan, and its empty rows take fill and decap cells.

Top pins
^^^^^^^^

=================================== ========================================================================== ===== ======
Edge                                Ports                                                                      Pins  Layer
=================================== ========================================================================== ===== ======
west (x = 0, y from 148)            ``smp_valid``, ``smp_data``, ``smp_ready``, ``res_valid``, ``res_data``,   260   M4
                                    ``res_ready``
north (y = 296)                     ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,       103   M5
                                    ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``scan_en``,
                                    ``test_mode``, ``scan_in``, ``scan_out``
notch, east-facing (x = 154)        ``clk`` and ``rst_n`` at the inner corner, ``op_valid``, ``op_ready``,     36    M4
                                    ``op_data[31:0]``
notch, north-facing (y = 148)       ``op_data[63:32]``, beside the inner corner                                32    M5
east, south                         none                                                                       0
=================================== ========================================================================== ===== ======

The 431 pins stand on every fourth track (0.192 um), so the west group spans 49.9 um, the north group 19.8 um and the two notch groups 6.9 and 6.1 um.

Routing layers
--------------

===== =========== ======================================== ===================================================
Layer Direction   Partition                                Top
===== =========== ======================================== ===================================================
M1    vertical    cell pins, supply rails                  cell pins, supply rails
M2    horizontal  supply rails, signals                    supply rails, signals
M3    vertical    signals                                  signals
M4    horizontal  signals, west and east pins              signals, west and notch pins
M5    vertical    signals, supply straps, north pins       signals, north and notch pins
M6    horizontal  not used                                 signals, also over the partitions
M7    vertical    not used                                 signals, also over the partitions
M8    horizontal  not used                                 supply mesh only
M9    vertical    not used                                 supply mesh only, fed at the SoC's bumps
===== =========== ======================================== ===================================================

Over a partition the top uses M6 and M7 only, so the partition's M1 to M5 stay its own.

Window link
-----------

The link from a partition's register-file read data to the W registers of the next partition is a single-cycle path, timed from the mean clock arrival at the partitions' registers. Its 813.8 ps are split as follows:

=============================== ======== ===========================================================
Part                            ps       Contents
=============================== ======== ===========================================================
``clk`` to ``win_out``          430      macro clock-to-output (252), read multiplexer, lane 3 output
                                         select and 16.75 um to the east edge
channel                         10       10 um of M4 (203 ohm, 1.9 fF)
``win_in`` to W                 210      16.75 um to lane 0's W registers, window multiplexer, setup
setup uncertainty               25
clock OCV and skew              35       between the registers of the two partitions
margin                          103.8
total                           813.8
=============================== ======== ===========================================================

The macro's 252 ps is its typical-view clock-to-output of 218 ps with the 10% derate for a typical-only view and 5% OCV (218 x 1.10 x 1.05). The macro's clock pin is balanced with the partition's registers, so it counts from the mean arrival too.

Each partition is timed alone, with the other side's share, the channel, the clock allowance and the margin as the delay outside its port. The 25 ps uncertainty is set on the clock, so the port delays are:

============== ================ ===================================
Port           Delay (ps)       Derivation
============== ================ ===================================
``win_out``    output, 358.8    813.8 - 25 - 430
``win_in``     input, 578.8     813.8 - 25 - 210
============== ================ ===================================

Both count from the mean clock arrival at the partition's registers, in ``func``. Their minimum delays are 0 ps. Hold across the link depends on the skew between the two partitions, so it is judged in the flat timing of the link, which also gives the true setup margin of every hop and of both ``win_wrap`` paths.

At the top, ``win_wrap`` captures ``u_part3.win_out[63:32]`` across the 8 um margin, after the 430 ps of ``u_part3``. Its output reaches ``u_part0.win_in[31:0]`` over about 300 um within the 578.8 ps input delay, less the clock-to-output of ``win_wrap``.

Clocks
------

``clk`` enters on the east-facing notch edge at the inner corner. The root of the tree is placed in the strip at x = 151, the centre of the channel between ``u_part1`` and ``u_part2``, 3 um from the entry. Two branches of 77 um reach x = 74 and x = 228, and four legs of 38.5 um reach the partitions' clock pins, which sit at the centre of each partition's north edge (x = 35.5, 112.5, 189.5 and 266.5, y = 136). The four arms are equal by construction.

The top's tree takes each partition's clock pin as a sink whose insertion delay is the partition's own, read from its timing views. The top's registers (the hub, the strip, the FIFOs and ``win_wrap``) are then clocked at the same mean arrival as the registers inside the partitions, and the port budgets of both levels hold at once.

The 35 ps for clock OCV and skew on the window link holds while

.. math::

   s + 0.10 L \le 35 \text{ ps}

where ``s`` is the skew between the two partitions' registers and ``L`` the clock latency below their last common buffer (5% late on the launch side and 5% early on the capture side). ``L`` contains the whole insertion delay of the partition's own tree. At zero skew it may be at most 350 ps. ``u_part1`` and ``u_part2`` share only the root, so their hop has the largest ``L``.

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

The partition's grid is M1 and M2 rails under M5 straps, with one VDD and one VSS strap of 0.12 um, 0.072 um apart, every 2.064 um (43 M5 tracks). That is the widest pitch on the M5 tracks that puts four straps of each rail over every 8.36 um macro (8.36 / 4 = 2.09 um). The top's M8 straps cross the partitions, and its via stacks land on the partitions' M5 straps at the crossings. The partition's own analysis takes those landing points as its supply sources, never the whole length of a strap, because between two landings a strap carries the current of everything below it.

A macro draws its current ``I = P/V`` evenly along its height ``h``, shared by ``n`` straps of resistance ``r`` per micrometre. Between two landing points ``s`` apart the drop is

.. math::

   \Delta V = \frac{I \, r \, s^2}{8 \, n \, h}

For a register-file macro, ``I`` = 2.0 mW / 0.70 V = 2.86 mA, ``n`` = 4 and ``h`` = 33.6 um. The ASAP7 platform's M5 resistance of 19.3 ohm/um at 0.024 um (0.463 ohm per square) gives ``r`` = 3.86 ohm/um for a 0.12 um strap. Fed 33.6 um apart, the straps alone drop 11.6 mV (1.65%), more than the whole partition share. The top's M8 straps of each rail therefore cross the partitions at most 16.8 um apart, which gives 2.9 mV (0.41%) and leaves 4.1 mV for the rails and the logic. At the slow corner's 0.63 V the same case drops 3.2 mV of 6.3 mV. A coefficient macro (1.71 mA, 42.0 um tall) under the same straps and spacing drops 1.4 mV.

The top's M8 and M9 mesh carries power only. It is fed at the SoC's bumps, modelled as 16 um pads on a 50 um pitch for each rail, about 27 per rail over the 68,376 um2 of the L.

Threshold voltages
------------------

Synthesis maps to LVT and RVT cells only. SLVT cells come in only as swaps on paths that fail after placement, such as the multiplier's carry-save stage, which misses the period at RVT. SLVT cells are at most 32% of the cells at each level and in the cluster, which at the estimated counts gives:

=========== ================== ==============
Level       Cells (estimate)   SLVT at most
=========== ================== ==============
partition   28,000             8,960
top         14,000             4,480
cluster     126,000            40,320
=========== ================== ==============

The share counts instances of standard cells (SLVT cells end in ``_SL``), without fill, decap and tap cells and without macros. The cluster counts the top and four partitions. Each level within 32% keeps the cluster within 32%, but the cluster is still counted.

Floorplan rules
---------------

The floorplan check script holds each placed level to these rules:

============================ ===================================================================
Rule                         Value
============================ ===================================================================
partition outline            from the formula above, ``W`` on 0.432 um and ``H`` on 2.16 um
starting utilization         53.1% to 54.0% (the floorplan's cells, taps and macros over the core)
macros                       the four register files in one row, south edge at ``2H/3``
                             rounded to 2.16 um, orientations as in the macro table
keep-out                     1.08 um along each macro's pin edge
window pins                  same heights on both edges, 0.192 um apart, below the macro row
partition pins               north 446 on M5, west 64 on M4, east 64 on M4 at the same heights,
                             none south
top outline                  the L of the outline table, partitions unmirrored
channels                     10 to 10.43 um between partitions, strip 12 um, ``win_wrap`` margin 8 um
top pins                     per edge as in the top pin table
routing layers               partition signals on M1 to M5, top signals on M1 to M7,
                             M8 and M9 supply only
supply landings              top M8 straps of each rail at most 16.8 um apart over the partitions
============================ ===================================================================
