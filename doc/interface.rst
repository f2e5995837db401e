Pathein-VPU interface
=====================

This is what is seen at the ports and registers of ``pvpu_top`` and ``pvpu_part``. The behaviour behind it is given in the Pathein-VPU specification.

Top-level ports
---------------

Each valid/ready port transfers a word at a rising edge of ``clk`` at which both valid and ready are high. A sender keeps valid and its data until the transfer.

============================== ===== ====== ================ =========================================
Port                           Dir   Width  Clock            Meaning
============================== ===== ====== ================ =========================================
``clk``                        in    1                       core clock, 1228.8 MHz
``rst_n``                      in    1      ``clk``          core reset, active low
``smp_valid``, ``smp_data``    in    1, 128 ``clk``          sample words
``smp_ready``                  out   1      ``clk``          sample FIFO has room
``op_valid``, ``op_data``      in    1, 64  ``clk``          decoded operations
``op_ready``                   out   1      ``clk``          operation register is empty
``res_valid``, ``res_data``    out   1, 128 ``clk``          result words
``res_ready``                  in    1      ``clk``          consumer takes the word
``pclk``                       in    1                       APB clock, 100 MHz
``presetn``                    in    1      ``pclk``         APB reset, active low
``psel``, ``penable``,         in    1, 1,  ``pclk``         APB request
``pwrite``, ``paddr``,               1, 12,
``pwdata``                           32
``prdata``, ``pready``,        out   32, 1, ``pclk``         APB response
``pslverr``                          1
``scan_en``, ``test_mode``     in    1, 1                    scan shift enable, test mode
``scan_in``, ``scan_out``      in,   9, 9                    chains 0 to 7 on ``clk``, chain 8 on
                               out                           ``pclk``
============================== ===== ====== ================ =========================================

``smp_ready``, ``op_ready`` and ``res_valid`` fall after the third rising ``clk`` edge after ``rst_n`` falls and stay low until the register-file clear after the reset has finished (259 ``clk`` cycles after the synchronized reset ends, at the least). A sample or operation word transferred at the first three edges is discarded with everything else from before the reset. ``pready`` is low while the APB side is in reset.

Sample word
-----------

A ``smp_data`` word holds four complex samples, ``{q3, i3, q2, i2, q1, i1, q0, i0}``, 16 bits each, two's complement, with ``i0`` in bits 15:0. Word ``w`` of group ``s`` (words counted from the first after reset, four to a group) holds samples ``16s + 4w`` to ``16s + 4w + 3``.

Operation word
--------------

======== ============ ===============================================================
Bits     Field        Meaning
======== ============ ===============================================================
1:0      KIND         1 FIR, 2 SUM; 0 and 3 are illegal (dropped, ``ERROR.OPCODE`` set)
9:2      TAPS         number of taps minus 1 (1 to 256 taps)
17:10    COEF_BASE    coefficient address of tap 0; tap ``k`` uses ``(COEF_BASE + k) mod 256``
33:18    BLOCKS       number of blocks minus 1 (1 to 65,536 blocks of 16 samples)
49:34    LANE_MASK    bit ``n`` enables cluster lane ``n``
57:50    TAG          copied into each result header of the operation
63:58                 reserved, ignored
======== ============ ===============================================================

A FIR operation produces, for each block ``b`` and enabled lane ``i``, the output ``y[16b + i]`` of

.. math::

   acc = \sum_{k=0}^{T-1} \left( x[16b + i - k] \cdot h[(COEF\_BASE + k) \bmod 256] \right) \gg scale_k

scaled to 16 bits with the block exponent (specification, block floating point). A SUM operation produces the sum of ``acc`` over the enabled lanes, unscaled. Sample ``x[n]`` is zero for ``n`` before the first sample after the last core reset. Blocks are numbered from 0 after each core reset, across operations.

Result words
------------

Each block gives a header word followed by its data words, in block order.

Header word:

========== ============ =============================================================
Bits       Field        Meaning
========== ============ =============================================================
5:0        EXP          block exponent ``e`` (0 to 39), over the enabled lanes, in FIR
                        and SUM blocks alike
8          MODE         0 FIR, 1 SUM
31:16      BLOCK        block number modulo 65,536
39:32      TAG          the operation's tag
others                  zero
========== ============ =============================================================

FIR data words, four per block: word ``w`` holds the outputs of cluster lanes ``4w`` to ``4w + 3`` in the layout of a sample word. A disabled lane reads as zero. Each output is a 16-bit two's complement value, from -32768 to 32767 in release 1.0 and from -32767 to 32767 in release 1.1 (specification, block floating point).

SUM data word, one per block: bits 63:0 hold the I sum and bits 127:64 the Q sum, each a 44-bit two's complement value sign-extended to 64 bits.

APB
---

The APB port follows AMBA APB (psel, penable, pready, pslverr). Addresses are byte addresses of 32-bit words; ``paddr[1:0]`` is ignored. Registers in the ``pclk`` domain answer in the first access cycle, except a transfer whose setup phase begins at the first rising ``pclk`` edge after ``presetn`` rises, while the APB reset synchronizer still holds the APB side, which is answered with one wait state. Registers in the core domain and the coefficient banks are reached through a request and acknowledge handshake, so their transfers have wait states (typically 4 to 6 ``pclk`` cycles).

============== ========== ======== ======== =====================================================
Address        Name       Access   Domain   Fields
============== ========== ======== ======== =====================================================
0x000          ID         RO       pclk     0x5056_0002 in releases 4.1 and 4.2,
                                            0x5056_0001 in all others
0x004          STATUS     RO, W1C  pclk     [0] CORE_RESET: sticky, set by every core reset,
                                            also one in a common reset, write 1 to clear.
                                            A write of 1 has no effect while the core is in
                                            reset and may have none until 5 ``pclk`` and
                                            3 ``clk`` cycles after ``rst_n`` rises. One that
                                            completes at a later ``pclk`` edge clears the
                                            bit;
                                            [1] CORE_IN_RESET: the core's synchronized
                                            reset seen in pclk (not the clear after it)
0x008          SCRATCH    RW       pclk     [31:0] free for software
0x010          CTRL       RW       core     [0] SWAP: write 1 to request a coefficient bank
                                            swap, reads 1 while it is pending. A write of 1
                                            while a swap is pending, and a write of 0,
                                            change nothing;
                                            [4] ACTIVE (RO): active coefficient bank
0x014          BEXP       RO       core     [5:0] exponent of the last block written to the
                                            result FIFO; [31:16] number of blocks written,
                                            modulo 65,536
0x018          ERROR      RO, W1C  core     [0] OPCODE: an operation of an illegal kind was
                                            dropped;
                                            [1] COEF_ACTIVE (releases 4.1 and 4.2):
                                            an APB read or write of a word of the active
                                            coefficient bank was refused
0x800-0xBFC    COEF0      RW       core     word ``(paddr - 0x800) / 4`` of bank 0
0xC00-0xFFC    COEF1      RW       core     word ``(paddr - 0xC00) / 4`` of bank 1
============== ========== ======== ======== =====================================================

A coefficient word is ``{scale[7:0], coef_q[11:0], coef_i[11:0]}`` in ``pwdata[31:0]``. ``scale[7:4]`` is stored and read back as written, and the lanes ignore it.

``CTRL``, ``BEXP`` and ``ERROR`` live on the core side, so a core reset clears them, and an APB reset keeps them. ``BEXP`` counts blocks written to the result FIFO since the last core reset, FIR and SUM alike, and reads 0 until the first. ``ID``, ``STATUS`` and ``SCRATCH`` live on the APB side, so an APB reset clears them and a core reset keeps them, except that it sets ``STATUS.CORE_RESET``. Writing 1 to a bit of ``ERROR`` clears that flag alone, and writing 0 leaves it. Writes to read-only fields are ignored. Reads of reserved bits return zero. Any other address ends with ``pslverr``, has no effect and reads zero.

Outcomes where requests meet
----------------------------

==================================================== ===============================================
Case                                                 Outcome
==================================================== ===============================================
APB read or write of a word of the active bank       ``pslverr``, no effect, reads zero; sets
                                                     ``ERROR.COEF_ACTIVE`` (releases 4.1, 4.2)
APB access of the shadow bank                        carried out, ``pslverr`` low
swap request while an operation runs                 takes effect in the cycle in which the next
                                                     operation word is taken, so its step 0 reads
                                                     the new bank; ``CTRL.SWAP`` reads 1 until then
swap request with no operation in progress           takes effect within a cycle of the request
write of 1 to ``CTRL.SWAP`` carried out in the core   a new swap is pending after that cycle
cycle in which a pending swap takes effect
APB coefficient access and a swap in the same        the access is judged against the active bank
core cycle                                           before the swap, and so is ``ERROR.COEF_ACTIVE``
refused access of the active bank and a write of 1   cannot meet: both come through the one
to ``ERROR[1]``                                      handshake request, which carries one address
core-side access while the core is in reset          ``pslverr``, no effect, reads zero
access while the register file is being cleared      carried out normally
register-file read and write of one group in one     the read returns the old data; the sequencer
macro cycle                                          never issues this pair
sample FIFO full                                     ``smp_ready`` low; no word is lost
result FIFO full                                     the block waits at its last step; no result
                                                     is lost
result FIFO empty                                    ``res_valid`` low; ``res_data`` is undefined
operation while one is in progress                   held in the operation register (``op_ready``
                                                     low) until the sequencer takes it
first transfer after a core reset                    accepted once ``smp_ready`` or ``op_ready``
                                                     rises; nothing before the reset is kept
first APB transfer after an APB reset                carried out normally once any transfer that was
                                                     in flight during the reset has finished, unless
                                                     a common-reset exchange meets it (below)
APB reset during a core-side transfer                the core carries it out exactly once or not at
                                                     all; no response reaches the reset bus
core reset during a core-side transfer               judged when the request reaches the core side:
                                                     refused with ``pslverr`` while the core is in
                                                     reset, carried out normally before or after it
common reset during a core-side transfer             carried out before the reset or not at all,
                                                     never after it
core-side transfer whose request a common-reset      ``pslverr``, no effect, reads zero; the core
exchange meets after the APB side has left its       has not carried it out
reset
==================================================== ===============================================

Partition ports
---------------

``pvpu_part`` has ``LANES`` = 4. The functional inputs except ``win_in`` are registered on entry, and the functional outputs except ``win_out`` are registered before exit. ``scan_en``, ``test_mode`` and the chains are not registered.

==================== ===== ===================== ======= =================================================
Port                 Dir   Width                 Edge    Meaning
==================== ===== ===================== ======= =================================================
``clk``              in    1                     north   core clock
``srst_n``           in    1                     north   synchronous core reset, active low
``bc_uop``           in    48                    north   micro-op (below)
``bc_coef``          in    32                    north   coefficient word of the step
``bc_wdata``         in    32 x LANES            north   sample word for a register-file write
``up_rdata``         out   32 x LANES            north   read-out group, one element per lane
``up_sum``           out   84                    north   adder-tree sum, Q in 83:42, I in 41:0
``up_exp``           out   6                     north   minimum exponent over the lanes
``win_in``           in    64                    west    window link from the west neighbour
``win_out``          out   64                    east    window link to the east neighbour
``scan_en``          in    1                     north   scan shift enable
``test_mode``        in    1                     north   test mode
``scan_in``          in    8                     north   chain inputs
``scan_out``         out   8                     north   chain outputs
==================== ===== ===================== ======= =================================================

Micro-op
^^^^^^^^

``bc_uop`` is the packed structure ``pvpu_pkg::uop_t``, first field in the most significant bits. Times count from the edge that loads the partition input register (P).

============ ======== ======= =================================================================
Field        Width    Acts    Meaning
============ ======== ======= =================================================================
rd_en        2        P + 1   read enable of bank 1 (bit 1) and bank 0 (bit 0)
rd_addr0     7        P + 1   read address of bank 0
rd_addr1     7        P + 1   read address of bank 1
win_op       2        P + 2   0 hold, 1 aligned load, 2 sliding load, 3 shift
win_swap     1        P + 2   0: W0 from bank 0 and W1 from bank 1; 1: the reverse
mac_op       2        P + 5   0 hold, 1 start, 2 accumulate, 3 hold
dump         1        P + 5   dump registers take the accumulators (before mac_op acts)
lane_en      LANES    P + 5   lanes enabled for the block being dumped
wr_en        1        P + 2   register-file write
wr_bank      1        P + 2   bank written
wr_addr      7        P + 2   address written
wr_src       1        P + 2   0 ``bc_wdata``, 1 the lanes' scalers
wr_lanes     LANES    P + 2   lanes written (each enables 32 bits of the write mask)
exp          6        P + 1   block exponent for the scalers' output register
rdo_en       1        P + 2   ``up_rdata`` takes the read data
rdo_bank     1        P + 2   bank whose read data goes to ``up_rdata``
============ ======== ======= =================================================================

``bc_wdata`` is sampled at P together with the ``bc_uop`` of its micro-op, and its write lands at P + 2. In ``bc_wdata`` and ``up_rdata`` lane ``j`` occupies bits ``32j + 31`` to ``32j``. The partition reads ``bc_coef[27:0]``. Bits 31:28 (``scale[7:4]``) are reserved and not read. ``bc_coef`` is loaded one cycle after ``bc_uop`` of the same step (its micro-op's P + 1) and reaches the lane coefficient registers at P + 2, together with W0. The accumulators act at P + 5. ``up_rdata`` is loaded at P + 2, ``up_exp`` and ``up_sum`` at P + 7 for a dump micro-op whose P + 5 loads the dump registers.
