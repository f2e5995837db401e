Pathein-VPU specification
=========================

Pathein-VPU is the sliding-window vector lane cluster of a 5G baseband vector DSP. Sixteen lanes execute decoded vector operations from the DSP's program control and perform 16 complex multiply-accumulates in every cycle, enough for a 160-tap complex FIR filter on one 122.88 Msps stream. The core clock is 1228.8 MHz (813.8 ps), ten times the NR sample rate, at SS 0.63 V 100 C in ASAP7. The SoC carries four clusters, one per DSP core.

The cluster has two levels. Four identical hardened partitions (``pvpu_part``, instances ``u_part0`` to ``u_part3`` from west to east) each hold four lanes, a register file of four 1R1W 128x64 macros and an adder tree. The top (``pvpu_top``) holds the operation sequencer, the coefficient store of two single-port 256x32 macros, the sample and result FIFOs, the final reduction, the broadcast pipeline and the APB registers.

The group memory, sliced datapath, sliding-window data transfer and block floating point follow "A New Scalable DSP Architecture for System on Chip (SoC) Domains" (Weiss, Engel, Fettweis), sections 2.2 to 2.4 and 5.

Ports, registers and formats seen from outside are given in the Pathein-VPU interface document. This document gives the behaviour behind them. The floorplan, clocks and budgets are in the chapter "Floorplan, clocks and budgets".

This specification describes release 2.2. Its RTL is the RTL frozen at commit bb2b44b with the changes in cases F1, F2, G1 to G6, H1 and H2 of the design review ("Design review"): the scaler's rounding and saturation, which releases 1.0 and 1.1 made by ECO, the clock gates on the register-file and coefficient macros and on the registers that hold their values between operations, and the APB side's behaviour at reset. Release 2.0 has the same RTL without cases H1 and H2, and the figures below that name one of its runs are release 2.0's.

Lanes
-----

Lane ``n`` of the cluster is lane ``n mod 4`` of partition ``n / 4``. The lane count per partition is the package parameter ``LANES``. It is 4, which gives 16 MACs per cycle. A value of 3 (12 MACs per cycle) is kept for a derivative and misses the throughput target.

Every lane holds:

* two window registers, W0 and W1, each one complex element (16-bit I and Q)
* a coefficient register (12-bit I and Q and a 4-bit scale)
* a complex multiplier, 16-bit data by 12-bit coefficient
* a 40-bit I and a 40-bit Q accumulator
* a dump register that holds the accumulators of the last finished block
* a block-floating-point scaler that writes the dump register back to the register file as 16-bit I and Q

The product of step ``k`` is

.. math::

   p_{re} = x_i c_i - x_q c_q, \qquad p_{im} = x_i c_q + x_q c_i

computed exactly, then shifted right arithmetically (toward minus infinity) by the coefficient word's ``scale[3:0]`` and added to the accumulator in 40-bit two's complement. Taps of different scales therefore sum correctly, and a coefficient bank swap never rescales a block in flight. With at most 256 taps the accumulator cannot overflow, since each term is at most 2^27 in magnitude.

Size
----

In release 2.0 a partition synthesizes to 20,630 cells and the top's own logic to 12,061, so the cluster is about 94,600 cells at synthesis. The counts are synthesized cells, before spare cells, tap cells and the buffers that placement adds:

============================== ======== ================================================================
Level                          Cells    Run
============================== ======== ================================================================
partition, ``LANES`` = 4       20,630   release-5 (release 2.0)
partition, frozen RTL          20,576   part-signoff-6 (20,580 with 3,019 registers in part-place-1,
                                        from which the outline is derived)
partition, ``LANES`` = 3       15,451   synthesis with ``LANES`` = 3 (``make lanes3``)
top's own logic                12,061   release-5 (release 2.0)
top's own logic, frozen RTL    12,226   top-signoff-4
top's own logic, FIFO change   12,029   synthesis after the FIFO change (one clock gate per entry),
                                        2,990 um2 with the coefficient macros
top's own logic, first         16,527   top-place-1, one clock gate for all FIFO storage
============================== ======== ================================================================

These figures replace the first estimates of 28,000 cells per partition and 14,000 for the top. The outlines that follow from them are derived in the chapter "Floorplan, clocks and budgets".

Register file
-------------

Each partition keeps its register file in four ``fakeregfile_128x64`` macros behind the wrapper ``pvpu_rf_macro``. Each macro's read clock ``rclk`` and write clock ``wclk`` come from ``clk`` through a clock gate of their own, which opens in the cycles in which that port is enabled (see Scan and clock gating). A macro holds its read data while its read enable is low.

======== ============== =================
Bank     Lanes 0 and 1  Lanes 2 and 3
======== ============== =================
0        ``u_rf_b0_h0`` ``u_rf_b0_h1``
1        ``u_rf_b1_h0`` ``u_rf_b1_h1``
======== ============== =================

A group is one complex element per lane at one address of a bank: 4 elements in a partition and 16 in the cluster. An element is 32 bits, I in bits 15:0 and Q in bits 31:16. In a macro word, the lower lane of the pair is bits 31:0.

Both banks can be read in every cycle, and one bank can be written in every cycle, with a write mask of 32 bits for each lane. A read samples its address 3 cycles after its micro-op leaves the sequencer, and a write takes effect 4 cycles after. A read and a write of the same address in the same macro cycle return the old data, so a read issued in the cycle after a write to the same group returns the old data and a read issued two or more cycles after it returns the new data. The sequencer never issues a read of a group within one cycle of a write to it.

The sequencer uses the register file as follows:

=================== ========== ============================
Contents            Bank       Address
=================== ========== ============================
sample group ``s``  ``s[0]``   ``s[6:1]`` (0 to 63)
result slot ``r``   ``r``      127
=================== ========== ============================

Sample groups form a ring of 128 groups. Result blocks alternate between the two result slots. Addresses 64 to 126 are unused and are cleared with the rest.

Window operations
-----------------

The window registers take one of four operations in a cycle, two cycles after the micro-op's partition input register. ``i`` is the cluster lane, ``a`` and ``b`` are the two banks in the order that the micro-op's ``win_swap`` selects (``a`` = bank 0 unless swapped), and ``g``, ``g'`` are the addresses read from them.

=============== ================ ==================
Operation       W0[i]            W1[i]
=============== ================ ==================
hold            W0[i]            W1[i]
aligned load    RF_a[g][i]       RF_b[g'][i]
sliding load    RF_a[g][i]       RF_b[g'][i-1]
shift           W0[i-1]          W1[i-1]
=============== ================ ==================

Each partition sends ``win_out[63:0]`` from its east edge and takes ``win_in[63:0]`` on its west edge. Bits 63:32 carry the W1 chain and bits 31:0 the W0 chain. In a sliding load, ``win_out[63:32]`` is the lane-3 element of bank ``b``, which lands in W1 of lane 0 of the partition to the east. In a shift, ``win_out[63:32]`` is W1 and ``win_out[31:0]`` is W0 of lane 3. The link is a single-cycle path from the macro's read data into the next partition's window registers.

The top closes the chain with the register ``win_wrap`` beside the east edge of ``u_part3``. It captures ``u_part3.win_out[63:32]`` in each sliding-load and shift cycle, holds in every other cycle, and drives ``u_part0.win_in[31:0]``. ``u_part0.win_in[63:32]`` is zero.

Sliding FIR schedule
--------------------

Block ``b`` is the ``b``-th block computed since the last core reset, across all operations. It computes the 16 outputs ``y[16b + i]``, lane ``i`` computing output ``16b + i``, and uses sample group ``b``, which holds samples ``16b`` to ``16b + 15``. Samples before the first one after reset are zero, because the register file is cleared.

With ``T`` taps, the block runs steps ``k = 0`` to ``T - 1``, one per cycle. Lane ``i`` must hold ``x[16b + i - k]`` in W0 at step ``k``. Groups are stored in alternate banks, so group ``b - j`` and group ``b - j - 1`` lie in different banks and are read in the same cycle:

=========================== ==================================== ===================================
Step                        Window operation                     Source of W0 of lane 0
=========================== ==================================== ===================================
``k = 16j``                 W0 aligned with group ``b - j``,     group ``b - j``, lane 0
                            W1 sliding with group ``b - j - 1``
other ``k``                 shift                                ``win_wrap``
=========================== ==================================== ===================================

At step ``16j`` the wrap register captures lane 15 of group ``b - j - 1``. At each later step of the same 16 it captures W1 of lane 15, which after ``t`` shifts is lane ``14 - t`` of that group. W0 of lane 0 therefore receives ``x[16(b - j) - 1]``, ``x[16(b - j) - 2]`` and so on, exactly the sample that the step needs. Example for ``T = 160`` and block ``b``:

===== ================ ============================ =========================
Step  Reads            W0 of lane 0 after the step  ``win_wrap`` after
===== ================ ============================ =========================
0     ``b``, ``b-1``   ``x[16b]``                   ``x[16b - 1]``
1                      ``x[16b - 1]``               ``x[16b - 2]``
15                     ``x[16b - 15]``              ``x[16b - 16]``
16    ``b-1``, ``b-2`` ``x[16b - 16]``              ``x[16b - 17]``
159                    ``x[16b - 159]``             ``x[16b - 160]``
0     ``b+1``, ``b``   ``x[16b + 16]``              ``x[16b + 15]``
===== ================ ============================ =========================

A hold between steps keeps W0, W1 and ``win_wrap``, so a stall in mid-block never shifts the taps. Blocks of fewer than 16 steps are padded with hold cycles to 16 cycles, because the block-floating-point loop (below) needs 16 cycles between dumps. The coefficient of step ``k`` is word ``(COEF_BASE + k) mod 256`` of the active bank.

The MAC operation of step 0 is *start* (the accumulators load the product), and that of every other step is *accumulate*. The step after a block's last step carries a *dump*, which copies the accumulators into the dump registers. When the next block follows directly, its step 0 carries both the dump and the start, so steady-state FIR runs at 16 MACs in every cycle: 160 cycles for 16 outputs of a 160-tap filter, 10 cycles per output.

Block floating point
--------------------

The block exponent is the smallest count of redundant sign bits over the enabled lanes' dumped accumulators, I and Q:

.. math::

   e = \min_{i \in \text{enabled},\ v \in \{I, Q\}} \mathrm{rsb}(acc_{i,v}), \qquad \mathrm{rsb}(v) = (\text{leading bits equal to bit 39}) - 1

so ``e`` lies in 0 to 39. The dump register of a lane that the operation's lane mask disables takes zero, so the lane reports 39 and never sets the minimum. With no lane enabled, ``e`` is 39. Each lane registers its own count, each partition sends the minimum over its lanes on ``up_exp``, and the top registers the minimum over the partitions as the block exponent.

The scaler of each enabled lane writes back

.. math::

   y = \max\left(-32767,\ \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{acc \cdot 2^{e}}{2^{24}}\right)\right)\right)

for I and Q, where rne rounds to the nearest integer and an exact half to the even one. The scaler shifts the 40-bit dump register left by ``e`` in 40 bits, which is exact because ``e`` never exceeds an enabled lane's own count, and keeps the top 16 bits. With ``n = acc * 2^e``, the fields are:

============ ========== ======================================================
Field        Bits of n  Use
============ ========== ======================================================
``upper``    39:24      the result before rounding
``half``     23         the first bit below the result
``sticky``   22:0 (OR)  any bit below ``half``
============ ========== ======================================================

The result is ``upper + 1`` when ``half`` is set and either ``sticky`` or ``upper[0]`` is set, and ``upper`` otherwise. An ``upper`` of 32767 is never incremented, so 32767.5 and more saturate to 32767. The sticky bit is taken from the unshifted dump register, as the OR of its bits ``22 - e`` to 0 (none for ``e`` of 23 or more), so it is ready before the shifter's output. A result of -32768 is written as -32767, so that a consumer can negate or conjugate any result without overflow. Bit 0 of that result is set between the scaler's output register and the register-file write data, and the result slot is still written at H + 16 (see Loop timing).

=========================== ======
``acc * 2^e / 2^24``        ``y``
=========================== ======
1.5                         2
2.5                         2
-1.5                        -2
-2.5                        -2
32767.5                     32767
-32767.25                   -32767
-32767.5                    -32767
-32768                      -32767
=========================== ======

A result of -32768 before saturation needs the lane's own count of redundant sign bits to equal the block exponent. One tap of 1024 on a sample of -32768, for example, gives -2^25, a block exponent of 14 and the normalised value -2^39. The consumer restores the scale of a block as ``y * 2^(24 - e)`` from the exponent in the block's header word.

The RTL frozen at commit bb2b44b rounds half up and lets -32768 through. Release 1.0 made the same rounding as above, and release 1.1 added the same saturation, by ECOs of the frozen partition ("ECOs of the partition"). Only bit 0 of a result differs from the frozen rule: half up sets it at an exact half over an even ``upper``, where half to even does not, and the saturation sets it in -32768.

In SUM operations the adder tree in each partition adds its enabled lanes' dumped accumulators into a 42-bit I and Q sum on ``up_sum``, and the top adds the four partitions into a 44-bit sum, which is sent unscaled. A SUM total is below 2^39 in magnitude, so the 44-bit sum has four bits of headroom. Disabled lanes add zero.

Loop timing
^^^^^^^^^^^

Cycles count from the hub cycle ``H`` in which the dump micro-op is issued:

========= ==================================================================
Cycle     Event
========= ==================================================================
H + 7     dump registers load (the accumulator edge of the dump micro-op)
H + 8     lane exponent registers; first adder-tree stage
H + 9     ``up_exp`` and ``up_sum`` output registers
H + 10    broadcast-strip registers at the top
H + 11    block exponent register; first stage of the final reduction
H + 12    writeback micro-op issued with the block exponent; final sum
H + 15    scaler output register in each lane
H + 16    register-file write of the result slot
H + 14 on read-out micro-op issued, in the first cycle without a window load
========= ==================================================================

The next dump can come no earlier than ``H + 16``, so the dump registers and the block exponent register are never overwritten before use. This is the reason for the 16-cycle shortest block.

Read-out and results
--------------------

For a FIR operation the sequencer reads the result slot once; each partition registers its four lanes on ``up_rdata``, and the top writes a header word and four data words into the result FIFO in consecutive cycles. Data word ``w`` holds cluster lanes ``4w`` to ``4w + 3`` in the layout of a sample word. Lanes that the lane mask disables read as zero. For a SUM operation the top writes a header word and one sum word. The formats are in the interface specification.

The sequencer reserves room in the result FIFO before the last step of each block and holds the block at that step until the room is there. Result back-pressure therefore stalls a block in mid-window, never loses a result, and delays the dump of a block until its results fit.

Operations
----------

An operation word on ``op_data`` names the kind (FIR or SUM), the number of taps ``T`` (1 to 256), the coefficient base address, the number of blocks (1 to 65,536), a 16-bit lane mask and an 8-bit tag. Its layout is in the interface specification.

Operations take effect in program order. Each block consumes the next sample group, whatever operation it belongs to, so the sample stream and its history continue across operations. Results leave in block order. An operation of an illegal kind is dropped and sets ``ERROR.OPCODE``.

The sequencer expands each step into a micro-op for every partition. Sample words are written into the ring as they arrive, at most four groups ahead of the block that is computing. A block starts when its group has been written completely, at least two cycles before its first read. Hazards inside the register file are closed by these fixed distances:

============================================ =============================================
Pair                                         Order kept by
============================================ =============================================
sample write, then window load of the group  block waits for the group; two cycles apart
result writeback, then read-out              read-out at H + 14 or later, write at H + 16
                                             (issued at H + 12, so two cycles apart)
read-out of slot ``r``, then next writeback  next writeback to slot ``r`` is two blocks on
ring write of group ``s``, history reads      at most four groups ahead, history at most 16
============================================ =============================================

Pipeline and latency
--------------------

Edges count from the edge that accepts the operation word (edge 1) and, for the coefficient, from the edge at which the store samples its address (edge 3).

====== ============================================= ==================================
Edge   Operation path                                Coefficient path
====== ============================================= ==================================
1      operation register at the inner corner
2      sequencer decode and loop state
3      micro-op register at the hub                  coefficient store samples address
4      broadcast register in the strip               read data registered at the hub
5      partition input register (``bc_uop``)         broadcast register in the strip
6      register file samples the read addresses      partition input register (``bc_coef``)
7      W0 and W1 loaded                              lane coefficient registers loaded
8      multiplier: partial products and carry-save
9      carry-propagate adder and complex sums
10     accumulators
====== ============================================= ==================================

An operation reaches every partition's input register 4 cycles after the edge that captures it (edge 1 to edge 5) when its first step can be issued at once: no operation in progress, its first sample group written, and at least 16 cycles since the last block started. Otherwise the count grows by the wait. A coefficient reaches every lane coefficient register 4 cycles after the store samples its address (edge 3 to edge 7). The counts are the same in all four partitions, because each partition has its own strip register above it.

Coefficient store
-----------------

The store is two ``fakeram7_256x32`` macros behind ``pvpu_coef_macro``, bank 0 and bank 1. Each macro's clock passes a clock gate opened by its chip enable, so the active bank is clocked in the sequencer's reads and the shadow bank in APB accesses. Their words are undefined after power-up until software writes them, and a core reset keeps them. A word is ``{scale[7:0], coef_q[11:0], coef_i[11:0]}``, and ``scale[7:4]`` is reserved as zero. The sequencer reads only the active bank, one word in every step. APB reads and writes reach only the shadow bank; an access to a word of the active bank ends with ``pslverr`` and has no effect. A swap that software requests in ``CTRL`` takes effect at the next operation boundary: in the cycle in which the sequencer takes a new operation word, or in any cycle with no operation in progress. An operation is in progress from the cycle in which its word is taken until its last step is issued. The sequencer takes an operation word as soon as no other operation is in progress, also before its first sample group is written. An APB access is judged against the active bank of the core cycle in which it is carried out.

In the rectangle from release 4.1 on, a refused access of the active bank also sets ``ERROR.COEF_ACTIVE`` (``ERROR[1]``) in the core cycle in which it is refused, judged against the same active bank, before any swap of that cycle. The flag is sticky until software writes 1 to ``ERROR[1]``. A refusal because the core is in reset or because the address is unmapped does not set it, nor does any access of the shadow bank. A set and a clear cannot meet, since both come through the one handshake request, which carries one address. Like the other core-side registers, the flag is cleared by a core reset and kept by an APB reset. ``ID`` reads ``0x5056_0002`` there, so that a driver reads ``ERROR[1]`` only where it exists. The L at both grades keeps ``0x5056_0001`` and has no flag. The change stands as patches in ``eco/``, which make applies to a copy of the sources for the rectangle's build, so ``rtl/`` keeps the L's function. Release 4.1 made it in metal only on release 4.0's top (engineering change orders), and release 4.2 carries it on a new layout.

FIFOs
-----

The sample FIFO holds 8 words (two groups) and the result FIFO 16 words (three FIR blocks). Both are flip-flop FIFOs in the ``clk`` domain, with a clock gate on each entry. ``smp_ready`` is high while the sample FIFO has room, and ``res_valid`` while the result FIFO holds a word.

Clocks
------

============ ======================== =========================================================
Clock        Period                   Domain
============ ======================== =========================================================
``clk``      813.8 ps (func), 739.8   core, partitions, register files, coefficient store
             ps in the 1351.68 MHz
             grade, 10 ns (shift)
``pclk``     10 ns (func and shift)   APB registers, asynchronous to ``clk``
============ ======================== =========================================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1, ``rst_n`` and ``presetn`` are held released (high), and both clocks run at 10 ns. In ``func``, ``clk`` may stop or slow while ``pclk`` runs, and core-side APB transfers then wait for it.

Grades
------

The cluster is built in two speed grades from the same RTL, with the same ports, outline and abstract. They differ in the period of ``clk`` in ``func``, in the partition's port budgets and in the threshold flavours that the layout may use. Synthesis maps to LVT and RVT in both grades. In the 1351.68 MHz grade the layout's timing repair may also swap cells to SLVT, at most 32% of the cells of each level and of the cluster, and a recovery step after routing swaps back those that the slack allows. The top's port budgets are absolute and equal in both grades (integration notes, Port budgets), and ``rst_n``, ``presetn`` and the clock-domain crossings are bounded to one ``clk`` period of the grade.

============================= ================== ==================
Figure                        1228.8 MHz         1351.68 MHz
============================= ================== ==================
``clk`` period in ``func``    813.8 ps           739.8 ps
Release                       2.0                3.1 (3.0 before)
Threshold flavours            LVT, RVT           LVT, RVT, SLVT
Partition power, FIR window   at most 43.45 mW   at most 23.84 mW
Cluster power, FIR window     at most 188.88 mW  at most 110.65 mW
Partition power, signed off   21.09 mW           22.45 mW
Cluster power, signed off     97.42 mW           103.69 mW
SLVT share of cells,          0%, 0%, 0%         2.8%, 1.6%, 2.4%
partition, top, cluster
============================= ================== ==================

The signed-off figures are those of release-5 and, for the 1351.68 MHz grade, of release 3.1 in release-11, and the shares count every cell of a level, fill and taps included (``make stats`` on the final layouts). Release 3.0 drew 22.84 and 105.71 mW with shares of 3.8%, 3.1% and 3.5% (r30-part-signoff-1, r30-top-signoff-1).

The power limits of the 1351.68 MHz grade allow 10% more energy per cycle than release 2.0, outside the fixed figures of the macros (8.0 mW for a partition, 34.4 mW for the cluster).

Each partition signs off alone against port budgets that count from the mean clock arrival at its registers (chapter "Floorplan, clocks and budgets", section "Port budgets"). The delays outside the partition in ``func`` are:

============================================ ===== =============== ===============
Ports                                        Dir   1228.8 MHz (ps) 1351.68 MHz (ps)
============================================ ===== =============== ===============
``srst_n``, ``bc_uop``, ``bc_coef``,         in    500             440
``bc_wdata``
``up_rdata``, ``up_sum``, ``up_exp``         out   500             440
``win_in``                                   in    578.8           500
``win_out``                                  out   358.8           300
``scan_en``, ``test_mode``, ``scan_in``      in    325.5           295.9
``scan_out``                                 out   325.5           490
============================================ ===== =============== ===============

The scan inputs take 40% of the period in both grades, and so do the scan outputs in the 1228.8 MHz grade. From release 3.1 on, a scan output of the 1351.68 MHz grade must leave by 250 ps after the partition's mean arrival (490 ps outside), since the top's lockup latch opens half a cycle after its clock and the hop to it takes about 75 ps (r31-lockup-1). The 1351.68 MHz grade's split follows release 2.0's layout timed at 739.8 ps (r30-gap-1): the strips' side of the broadcast and read-out paths took about 300 ps of the cycle, the window link's other partition about 200 ps, and ``win_wrap`` about 490 ps to reach ``u_part0``.

Derivatives
-----------

The cluster is also built as a rectangle, for an SoC floorplan that places program control north of each cluster, at 1228.8 MHz around release 2.0's partition (``pvpu_top_rect``, releases 4.0 and 4.2). It has the same ports, constraints and port budgets as the L and differs in the top's outline, floorplan and pins, and from release 4.1 on in ``ERROR.COEF_ACTIVE`` and ``ID`` (chapter "Floorplan, clocks and budgets", section "Rectangular derivative"; integration notes, "The rectangular derivative").

============================= ======================= ========================
Figure                        L, release 2.0          Rectangle, release 4.0
============================= ======================= ========================
outline                       L, notch for program    rectangle
                              control
bounding box                  295.38 x 282.96 um      295.38 x 185.76 um
die area                      62,686 um2 (the L)      54,869.8 um2
die area limit                83,581 um2 (box)        at most 56,000 um2
cluster power limit, FIR      at most 188.88 mW       at most 97.69 mW
window
cluster power, signed off     97.42 mW                96.86 mW
============================= ======================= ========================

The rectangle's area limit is two thirds of the L's bounding box. Its power limit is release 2.0's 97.42 mW plus 2% of the top's own 13.06 mW, since the partitions and the coefficient macros are the same and a ``clk`` trunk from a north pin is longer than the L's entry at the inner corner.

Resets
------

Every flip-flop has a synchronous reset or none, since no ASAP7 scan flip-flop has an asynchronous one. ``rst_n`` and ``presetn`` each pass through a two-flop synchronizer (``pvpu_reset_sync``) in their own domain for both assertion and release; ``test_mode`` bypasses the synchronizers. Each clock must run for at least four of its cycles while its reset is asserted. At power-up both resets must be asserted together, with both clocks running, for at least four ``pclk`` cycles.

The core reset reaches the partitions through two registers in the top and one at the partition input (``srst_n``). The sequencer starts the register-file clear 4 cycles after its own reset ends, so that the partitions are out of reset.

A core reset alone:

* clears the sequencer, the FIFOs, the broadcast pipeline and the partitions, and sets the active coefficient bank to 0 with no swap pending
* keeps the coefficient macros' contents and the APB registers
* writes zeros into both banks of every partition (256 write cycles, partitions in parallel) before ``smp_ready`` and ``op_ready`` rise; ``res_valid`` stays low until then
* sets ``STATUS.CORE_RESET``, which tells software to reload the core's configuration
* keeps the core side of the APB handshake answering: a request that arrives while the core is in reset is acknowledged with an error and not carried out, so its APB transfer ends with ``pslverr``

An APB reset alone clears the APB registers and starts no new request. A transfer already in flight completes or fails as a whole, and the core goes on with the configuration that it holds.

The handshake's request and acknowledge flip-flops and the payload of a transfer in flight are reset only by a common reset of both domains. The core side detects a common reset when its synchronized core reset and its synchronized copy of the APB reset are both asserted. It then holds a common-reset request to the APB side until the APB side, having reset its half of the handshake, acknowledges it, and both halves release in a four-phase exchange: the APB half first, the core half second. A reset of one domain alone therefore never creates, repeats or tears a transfer, and a common reset too short for the APB side to see still resets both halves. The copy of the APB reset passes two more ``clk`` flip-flops, so the exchange can reach the APB side after it has left its reset. The APB half then drops a request that is still pending, which the core side has not carried out. Core-side transfers that start after the exchange has reached the APB side wait for its end.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Each partition has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``). The top has 8 ``clk`` chains, each starting and ending in the top's own flip-flops near the north edge and running through chain ``i`` of ``u_part0`` to ``u_part3`` in between, with a lockup latch at each partition entry, and one ``pclk`` chain on bit 8. A chain holds one clock's flip-flops only. ``scan_en`` and ``test_mode`` reach every scan flip-flop and clock gate through buffer trees, never through a register, and are held at 0 by case analysis in ``func``.

Clock gates are ASAP7 ``ICGx*`` cells behind the wrapper ``pvpu_clock_gate``. A gate passes the clock edge that ends each cycle in which its enable is high. Its ``SE`` pin is on ``scan_en``, so every gate passes every edge while ``scan_en`` is high, and the flip-flops and macros behind it shift and capture in scan. The gates are:

========= ============================== ============================== ============================================
Level     Gate                           Registers or macro pin         Enable
========= ============================== ============================== ============================================
partition ``u_window_gate``, each lane   ``w0``, ``w1``                 a window operation other than hold
                                                                        (``win_op_p1``)
partition ``u_mac_gate``, each lane      lane coefficient register,     a start or accumulate in any of the micro-op
                                         multiplier stages,             stages P+1 to P+4
                                         accumulators
partition ``u_scaler_gate``, each lane   dump registers, lane exponent, ``dump_p4`` or ``dump_p5``, or a writeback
                                         output register ``result``     from the scaler at P
partition ``u_read_gate``, each          ``rclk``                       the bank's read enable (``rd_en_p0``)
          register-file macro
partition ``u_write_gate``, each         ``wclk``                       the bank's write enable (``wr_en_p1`` for
          register-file macro                                           bank ``wr_bank_p1``)
partition ``u_sample_gate``              ``sample_word``                a write of samples in the micro-op on the
                                                                        input ``bc_uop``
partition ``u_stage_gate``               ``sample_stage``               a write of samples at P (``wr_en_p0``,
                                                                        ``wr_src_p0``)
partition ``u_readout_gate``             ``up_rdata``                   a read-out at P+1 (``rdo_en_p1``)
partition ``u_pair_gate`` of the adder   pair sums                      ``dump_p4`` of one cycle before
          tree                                                          (``tree_step[0]``)
partition ``u_total_gate`` of the adder  ``up_sum``                     ``dump_p4`` of two cycles before
          tree                                                          (``tree_step[1]``)
top       ``u_ram_gate``, each           ``clk`` of the macro           the macro's chip enable ``ce``
          coefficient macro
top       ``u_save_gate`` of the final   ``save_i``, ``save_q``         ``sum_taken`` of any strip, a dump in its
          reduction                                                     ``bc_uop`` nine cycles before (``dump_step``)
top       ``u_total_gate`` of the final  ``total_i``, ``total_q``       ``sum_taken`` of any strip one cycle before
          reduction
top       ``u_slot_gate``, each FIFO     the entry                      a push into the entry
          entry
top       ``u_head_gate``, each FIFO     the head register              the FIFO advances
========= ============================== ============================== ============================================

A macro does nothing at an edge while its enable is low, so a gate opened by that enable keeps its function. The partition's sample registers hold the last sample word between writes of samples, and the register file reads them only in those writes. The partition's read-out register loads in read-out cycles only, as before. The adder tree and the final reduction's two stages each take a new value only one edge after the stage that feeds them changes. Their enables are delayed copies of the micro-op's dump bit, kept in registers without reset, so they are high in every such cycle and can be high in a few more, for example when a core reset stops a dump inside the partition. An extra load takes the value already held.

The other flip-flops of the ``clk`` domain run on the free-running clock. Among them are the partition's input, micro-op and coefficient registers and ``up_exp``, the registers that delay the gates' enables, the strips' registers, ``win_wrap``, the sequencer, the hub's coefficient register, the final reduction's exponent, block and word-order registers, the FIFO pointers, the core registers and the synchronizers. Synchronizers, reset synchronizers and macros sit behind ``pvpu_sync``, ``pvpu_reset_sync``, ``pvpu_rf_macro`` and ``pvpu_coef_macro``.
