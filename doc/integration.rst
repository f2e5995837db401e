Pathein-VPU integration notes
=============================

The cluster is integrated as one hardened block, ``pvpu_top``, which contains the four partitions ``u_part0`` to ``u_part3`` and the top's own logic. The SoC places one cluster beside each DSP core, with the core's program-control partition in the cluster's notch. The ports, registers and their behaviour are given in the Pathein-VPU interface document, and the floorplan and budgets in the chapter "Floorplan, clocks and budgets".

The cluster is handed off as release 1.1. Its partition carries two changes made after sign-off ("ECOs of the partition"). Release 1.0 rounds half to even, by one gate on each changed register's bit 0 (the released rounding ECO), and release 1.1 saturates symmetrically, by spare gates connected in metal only on release 1.0's partition. Both keep the partition's outline, pins, clock tree and cell places and leave the top's layout as it was, so the top of top-final-6 is reassembled on each. Both levels passed sign-off before the changes (part-signoff-6 and top-signoff-4), with release 1.0 (eco2-part-signoff-1 and eco2-top-signoff-1) and with release 1.1 (eco3-part-signoff-1 and eco3-top-signoff-1). The figures here come from top-final-6 and part-signoff-6 unless a later run is named. Timing and power that involve the register-file and coefficient macros rest on typical-only macro models with a 10% derate, so those figures are estimates.

The top's worst setup slack at SS reads 0.0 ps in its sign-off, before the changes and in both releases. That figure is time borrowing at the scan lockup latches, not a path with no margin. The path from ``u_part2/scan_out[4]`` into ``scan_lockup_3_4/D`` borrows 67.0 ps of the 381.0 ps available before the changes and 76.7 ps in release 1.1 (eco3-top-signoff-1). Before the changes the worst edge-triggered endpoint, ``u_part1/scan_in[2]`` from ``scan_lockup_1_2``, has +43.9 ps, and the worst path into a latch that borrows nothing has +21.1 ps (top-signoff-4, ``func`` at SS). With release 1.1's partition the worst edge-triggered endpoint of both levels in flat timing has +3.3 ps (eco3-part-1).

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff/``. By default it hands off release 1.1 (``HANDOFF_DESIGN=1.1``), the partition from ``build/eco3/final`` in the top reassembled on it in ``build/eco3_top``. ``HANDOFF_DESIGN=1.0`` hands off release 1.0, from ``build/eco2/final`` and ``build/eco2_top``, and ``HANDOFF_DESIGN=frozen`` the design as signed off before both changes, from ``build/pvpu_part/final`` and ``build/pvpu_top/final``. The top's abstract, timing models and constraints are written from the chosen top's final database, and the other files are copied. The first line of ``MANIFEST`` names the design that the folder holds. Each further line gives a file with its SHA-256 checksum, the run that it comes from and its source. The runs are the sign-off runs of the chosen release (``RELEASE11_PART_RUN`` and ``RELEASE11_TOP_RUN`` in ``flow/eco3_layout.mk``, ``RELEASED_ECO_PART_RUN`` and ``RELEASED_ECO_TOP_RUN`` in ``flow/eco2.mk``), top-final-6 and part-signoff-6 for the frozen design, and the run name given by ``make signoff`` when that target writes the hand-off. A missing input stops the target.

The files are the following (``HANDOFF_FILES`` in ``flow/handoff.mk``, with ``MANIFEST`` and the check):

====================================== ============================================================================
File                                   Contents
====================================== ============================================================================
``pvpu_top.gds``                       the assembled layout, the top with the four partitions' layouts, in which the
                                       register-file and coefficient macros stay empty cells (the kit has no layout)
``pvpu_top.lef``                       abstract of the cluster (outline, pins, obstructions)
``pvpu_top_ss.lib``, ``_tt``, ``_ff``  timing models of the cluster, functional mode, one corner each
``pvpu_top.v``                         final netlist of the top, with the partitions as instances of ``pvpu_part``
``pvpu_top.spef``                      parasitics of the top's routing without the partitions' own wiring, one set for
                                       all corners (the kit has one extraction rule set)
``pvpu_top_func.sdc``                  sign-off constraints of the functional mode
``pvpu_top_shift.sdc``                 sign-off constraints of scan shift
``pvpu_part.lef``                      abstract of the partition, the same outline and pins in all three designs
``pvpu_part_ss.lib``, ``_tt``, ``_ff`` timing models of the partition
``pvpu_part.gds``                      layout of the partition
``MANIFEST``                           the design handed off, then checksums, runs and sources
``check.txt``                          the check of the top's views (below)
====================================== ============================================================================

The timing models are written from the extracted top with the partitions' models of the same corner, each corner in a session of its own. They take the functional constraints without the driving cell, because the model would otherwise count that cell's delay into every arc. Each model has setup and hold arcs for the inputs, clock-to-output arcs for the outputs and the clock tree delays of ``clk`` and ``pclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``). Their ``area`` (22,264.56 um2) is not the outline's area.

The models leave out every path inside the cluster, the shift mode (``scan_en`` and ``test_mode`` have no arcs), power, and the bounds on the crossings between ``clk`` and ``pclk``, which are internal paths. Flat timing of both levels with their extracted parasitics covers the inside. It is met in ``func`` and ``shift`` at SS and FF with the partition of release 1.1 (eco3-part-1, ``make eco3-flat-timing``), with that of release 1.0 (eco2-part-signoff-1, ``make eco2-flat-timing``) and before both changes (flat-timing-4).

The two SDC files are the sign-off constraints as the timing tool reads them on the final layout, written out whole so that they need none of the project's other files. Times are in ps and capacitances in fF, the units of the ASAP7 libraries, and the files set no units of their own.

The views' check (``flow/top/check_views.py``) compares the abstract's size and obstructions with the die outline in the final DEF, requires every port of the final netlist as a LEF pin and as a pin of each Liberty view, with its direction, and loads the abstract and the three views in the layout tool. ``make handoff-negative`` shows it failing on an abstract without the pin of ``op_data[40]``.

ECO scripts
^^^^^^^^^^^

The ECO is handed off as scripts in the repository, which rebuild it from the frozen partition's final database. The frozen RTL and scripts stay as they were signed off. ``eco/round_half_even.patch`` is applied by make to a copy of the frozen sources, which is synthesized for the equivalence checks (``flow/eco.mk``, targets ``eco-src``, ``eco-cases`` and ``eco-synth``). ``make eco2`` (``flow/eco2.mk``) runs the released ECO's scripts below on the frozen database, ``make eco2-top`` merges the top's signed-off layout with the ECO partition's, copies the top's database, netlist and parasitics unchanged and writes the partition's abstract with its supply pins at the landings, and ``make eco2-flat-timing`` times both levels flat with the ECO partition. The ECO signs off with ``signoff/pvpu_part_eco2.toml``, whose ``[frozen]`` table compares it with the frozen partition, and ``signoff/pvpu_top_eco2.toml``.

=============================== ======================================================================
Script                          Step
=============================== ======================================================================
``flow/eco2/round_keep.sv``     the side term of a lane, mapped on its own
``flow/eco2/patch.py``          the new cells, the spare inverters taken and their connections
``flow/eco2/place.tcl``         the patch on the frozen database, the spares tied again, the new
                                cells placed and repaired
``flow/eco2/route.tcl``         the changed nets routed, every other net held as special wires
``flow/eco2/splice.py``         the routed nets put back into the patched DEF
``flow/eco2/load.tcl``          the DEF read back into a database with its supply rules
``flow/eco2/count.py``          cells, spares and wires against the frozen layout
``flow/eco/check_lef.py``       the abstract's outline and pins against the frozen ones
=============================== ======================================================================

The first ECO, which copied the synthesized cones and was replaced by the second, stays buildable with ``make eco`` and ``make eco-top`` (``flow/eco/*``, ``signoff/pvpu_part_eco.toml`` and ``signoff/pvpu_top_eco.toml``).

Release 1.1 is handed off the same way. ``eco/symmetric_saturation.patch`` is applied after the rounding patch to a second copy of the frozen sources, which is synthesized for the equivalence check (``flow/eco3.mk``, targets ``eco3-src``, ``eco3-cases`` and ``eco3-synth``). ``make eco3`` (``flow/eco3_layout.mk``) runs the scripts below on release 1.0's final partition, ``make eco3-top`` reassembles the top on the result, and ``make eco3-flat-timing`` times both levels flat. The change signs off with ``signoff/pvpu_part_eco3.toml``, whose ``[frozen]`` table compares it with release 1.0's partition and keeps its base layers, and ``signoff/pvpu_top_eco3.toml``.

=============================== ======================================================================
Script                          Step
=============================== ======================================================================
``flow/eco3/patch.py``          the spare gates taken and their connections
``flow/eco3/patch.tcl``         the connections made on the released database
``flow/eco3/route.tcl``         the changed nets routed, the other signal nets free to make way and
                                the clock nets held as special wires
``flow/eco3/splice.py``         the routed nets put back into the patched DEF
``flow/eco2/load.tcl``          the DEF read back into a database with its supply rules
``flow/eco3/finish.tcl``        the final database, netlist and parasitics, with the released fill
``flow/eco3/count.py``          cells, spares, wires and layers against the released layout
``flow/eco3/paths.tcl``         setup slack from the result registers and through the new bit 0
``flow/eco/check_lef.py``       the abstract's outline and pins against the frozen ones
``flow/eco3/picture.py``        the picture of the changed area
=============================== ======================================================================

Spare cells and metal-only changes
----------------------------------

A metal-only change can use only the spare cells that the base layers hold. The top has none, so at the top level such a change can only rewire cells that are already there. Every spare is in the partition, in one block a lane beside the lane's scaler, and each block's inputs are tied low. The spare flip-flops are on the scan chains, so a change that takes one must also mend its chain. After release 1.1 the blocks hold the following (eco3-part-1):

====== ================= ======= ======= ======= ======= ======= ======= ===========
Lane   Block (um)        INVx2   NAND2   NOR2    XOR2    AOI21   OAI21   SDFHx1
====== ================= ======= ======= ======= ======= ======= ======= ===========
0      x 5 to 19,        5       4       8       15      15      6       15
       y 79 to 84
1      x 13 to 26,       5       3       6       15      15      7       15
       y 77 to 83
2      x 34 to 47,       5       7       10      15      15      9       15
       y 75 to 80
3      x 45 to 59,       5       2       4       15      15      2       15
       y 78 to 83
====== ================= ======= ======= ======= ======= ======= ======= ===========

An OAI21 with both OR inputs on one net serves as a NAND2, and an AOI21 with both AND inputs on one net as a NOR2, so the three-input kinds can stand in for the two-input ones. Release 1.1 used 28 OAI21 gates so, where one stood nearer than a free NAND2. Every spare is an x1 or x2 gate.

Within reach of the spares are the scalers (dump registers, lane exponents and output registers), the ends of the multiply-accumulate arrays next to the scalers (y 55 to 70 um) and the part of the adder tree below the channels' mouths. Release 1.1 shows the cost at the edge of that reach. Its result registers stand 13 to 36 um (22 um at the median) from the first gates that they feed, inside the register file's pin channels, and a four-level detection of x1 gates with wires there and back reached the write-data select 327 to 464 ps after the registers' mean clock arrival at SS (``make eco3-paths``). A change there needs that much slack on the path that it patches. Each wire out of a pin channel crosses its mouth at y = 84.24 um, where the released wiring already took 58 to 71% of the M3 and M5 tracks, and release 1.1's 68 crossings a mouth made the router move 1,738 released nets to make way. Out of reach are the lower parts of the multiply-accumulate arrays (y below 50 um), the north half of the pin channels, the register file's control, the partition's pins on the north edge and the window link, and the whole top: sequencer, coefficient store, FIFOs, final reduction and APB registers.

The next base layout would need a spare plan of its own:

* spares at the top, about 2% of its cells as in the partition (about 250 for its 12,226 synthesized cells), in blocks beside the sequencer, the reduction and the FIFOs
* in the partition, the spares in blocks of 10 to 20 cells every 20 um or so over the core instead of one block a lane, with blocks inside the pin channels beside the result registers, where the wiring takes a third to two fifths of the vertical tracks against 58 to 71% at the mouths
* stronger kinds (x2 NAND2 and NOR2, and AO21 and OA21) beside the x1 gates, since the four-level detection of release 1.1 drove up to 8.2 fF of wire from x1 gates
* a tie cell for every 16 to 32 spare inputs, in the block it ties, so that no tie net crosses the crowded rows (release 1.0's split of the tie nets needed 12 tie cells)
* the spare flip-flops on a scan chain of their own, or off the chains, so that taking one leaves the other chains as they are
* tracks kept free at the pin channels' mouths, for example by a routing blockage on part of M3 and M5 there, which the base layout's router leaves for the change


Placing the cluster
-------------------

Outline
^^^^^^^

The cluster is an L. Its bounding box is 295.38 x 282.96 um, with the origin at the south-west corner, and the notch is its upper east quadrant:

=========================== ============================== ==========================================
Region                      x (um)                         y (um)
=========================== ============================== ==========================================
bounding box (LEF ``SIZE``) 0 to 295.38                    0 to 282.96
lower band (partitions)     0 to 295.38                    0 to 141.48
upper west quadrant         0 to 147.69                    141.48 to 282.96
notch                       147.69 to 295.38               141.48 to 282.96
=========================== ============================== ==========================================

The notch belongs to the program-control partition and holds nothing of the cluster, neither cells nor supply shapes nor wires. LEF gives a macro only a rectangular size, and the kit's technology LEF defines no ``OVERLAP`` layer, so the abstract describes the notch through its obstructions. On every layer from the implants up to M9 the obstruction is one polygon, the L itself, so the notch is free on every layer. On M4 and M5 the polygon leaves a channel open from each pin on the notch edges to the edge (see Pins). The ``Pad`` layer carries no obstruction, because the cluster has no shape there and the bumps land on it.

Pins
^^^^

Signal pins are 0.024 um wide and 0.084 um deep, on every fourth routing track (0.192 um apart):

====================================== ================================================================= ===== ===== ================
Edge                                   Ports                                                             Pins  Layer Span (um)
====================================== ================================================================= ===== ===== ================
west (x = 0)                           ``smp_valid``, ``smp_ready``, ``smp_data``, then ``res_valid``,   260   M4    y 143.62 to 193.75
                                       ``res_ready``, ``res_data``
notch, west edge (x = 147.69)          ``clk``, ``rst_n``, ``op_valid``, ``op_ready``,                   36    M4    y 143.62 to 150.36
                                       ``op_data[31:0]``
notch, floor (y = 141.48)              ``op_data[63:32]``                                                32    M5    x 156.29 to 162.26
north (y = 282.96)                     ``pclk``, ``presetn``, the APB ports, ``scan_en``,                103   M5    x 63.74 to 83.74
                                       ``test_mode``, ``scan_in``, ``scan_out``
east, south                            none                                                              0
====================================== ================================================================= ===== ===== ================

The operation port and the core clock face the program-control partition across the notch edges. The pins on the notch edges stand two tracks (0.096 um) back from the edges, because the router took the notch as an obstruction and flagged pins that touched it. The abstract keeps the 0.096 um from each of these pins to the edge free of obstruction on the pin's layer, as wide as the pin, so the SoC's router reaches them from the notch. In the final DEF of top-final-6 no wire of another net and no supply shape lies in these channels.

Routing layers
^^^^^^^^^^^^^^

The cluster routes signals on M1 to M7 and its supply mesh on M8 and M9, over the whole L. The SoC routes nothing across the cluster, and the notch is free for the program-control partition on every layer.

Supplies
--------

The cluster has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C). Its mesh is fed from the SoC's bumps on M9, and the grid assumes this bump pattern:

=============== ================================================================================
Item            Value
=============== ================================================================================
pads            16 um square, 50 um apart for each rail, in a checkerboard
``VDD`` pads    centred at x = 25 + 50i um and y = 25 + 50j um (cluster coordinates)
``VSS`` pads    centred at x = 50 + 50i um and y = 50 + 50j um
within the L    27 ``VDD`` and 16 ``VSS`` pads
M9 straps       1.6 um wide, 5.4 um apart for each rail, ``VDD`` to ``VSS`` 2.7 um
M8 straps       the same widths and pitch, joined to M9 and down to the partitions' M5 straps
=============== ================================================================================

A pad joins the M9 straps of its own net that lie wholly under it. The abstract gives the M8 and M9 straps as the supply pins, together with the ends of the M1 and M2 rails at the outline, which are not meant as connections. Static drop is shared as 1.0% for a partition and 2.0% for the top, of 3% per rail. The drop from the SoC's supply to the bumps is outside that budget. The partition dropped 0.354% on ``VDD`` and 0.397% on ``VSS`` (part-signoff-6) and drew 40.0 mW on the workload. The top dropped 0.62% on ``VDD`` and 1.02% on ``VSS`` (top-signoff-4). The top's sign-off gave 175.7 mW on the workload for the whole cluster (top-signoff-4), of which 169.3 mW are the four partitions' own runs and the two coefficient macros, and the rest the top's cells. With the released ECO partition the partition drops 0.354% and 0.397% and draws 40.0 mW (eco2-part-signoff-1), the top's drop is unchanged, and the cluster draws 175.75 mW (eco2-top-signoff-1).

Clocks
------

============ ============================== =================================================
Clock        Period                         Use
============ ============================== =================================================
``clk``      813.8 ps (1228.8 MHz), 10 ns   core, partitions, register files, coefficient store
             in shift
``pclk``     10 ns (100 MHz)                APB registers and their synchronizers
============ ============================== =================================================

The two clocks are asynchronous to each other. Every crossing inside the cluster ends in a two-flop synchronizer or in a payload held under a synchronized handshake, so the SoC needs no timing between them.

The clock tree delays are the timing models' ``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge at an input slew of 20 ps, from the hand-off of the design before the ECO (top-final-6). The hand-off of the released ECO design differs only in the largest ``clk`` delay at FF, 208.1 ps in place of 202.0 ps (release-3), since the partition's clock arrives about 4 ps later at FF beside the ECO's new wires. The mean arrival at the registers comes from the clock report of the top's final timing in top-final-6:

====== ======================== =============== ======================== ===============
Corner ``clk`` min to max (ps)  ``clk`` mean    ``pclk`` min to max      ``pclk`` mean
====== ======================== =============== ======================== ===============
SS     279.5 to 351.0           320.3           122.9 to 129.9           126.3
TT     196.5 to 253.2           227.4           89.5 to 95.3             91.1
FF     148.2 to 202.0           175.0           69.8 to 74.9             70.7
====== ======================== =============== ======================== ===============

Port budgets
^^^^^^^^^^^^

Each port delay counts from the mean clock arrival at the cluster's registers, not from the clock pin. In the constraints every port delay names as its reference pin the clock pin of the register nearest that mean (``u_reduce.total_q[41]$_DFF_P_/CLK`` for ``clk`` and ``u_apb.scratch[24]$_SDFFE_PP0P_/CLK`` for ``pclk`` in top-final-6). The SoC's registers on these ports must therefore be clocked at the cluster's mean arrival, which is what a clock tree that takes the cluster's clock pin as a sink with the model's tree delay gives. Every minimum delay is 0 ps.

============================================ ===== ================================ ===============
Ports                                        Dir   Delay outside, ``func`` (ps)     Clock
============================================ ===== ================================ ===============
``smp_valid``, ``smp_data``                  in    325                              ``clk``
``smp_ready``                                out   325                              ``clk``
``op_valid``, ``op_data``                    in    450                              ``clk``
``op_ready``                                 out   450                              ``clk``
``res_valid``, ``res_data``                  out   285                              ``clk``
``res_ready``                                in    285                              ``clk``
``psel``, ``penable``, ``pwrite``,           in    5,000                            ``pclk``
``paddr``, ``pwdata``
``prdata``, ``pready``, ``pslverr``          out   5,000                            ``pclk``
``scan_in[7:0]``, ``scan_en``, ``test_mode`` in    325.5 (40% of the period)        ``clk``
``scan_out[7:0]``                            out   325.5                            ``clk``
``scan_in[8]``, ``scan_out[8]``              in,   4,000                            ``pclk``
                                             out
============================================ ===== ================================ ===============

In ``shift`` every port takes 4,000 ps at the 10 ns period. The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. ``rst_n`` and ``presetn`` are bounded to 813.8 ps and have no hold check (see Reset). Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and wires.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Each partition signs off alone against the budgets below, the same in the frozen and the ECO sign-off configurations (``[[timing.port]]`` in ``signoff/pvpu_part.toml`` and ``signoff/pvpu_part_eco2.toml``). They are derived in the chapter "Floorplan, clocks and budgets", section "Port budgets". Each counts from the mean clock arrival at the partition's registers, every minimum delay is 0 ps, and the inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs loaded with 5 fF. The top and the flat timing of both levels hold the other side of each budget.

============================================ ===== ================================
Partition ports                              Dir   Delay outside, ``func`` (ps)
============================================ ===== ================================
``srst_n``, ``bc_uop``, ``bc_coef``,         in    500
``bc_wdata``
``up_rdata``, ``up_sum``, ``up_exp``         out   500
``win_in``                                   in    578.8
``win_out``                                  out   358.8
``scan_en``, ``test_mode``, ``scan_in``      in    325.5 (40% of the period)
``scan_out``                                 out   325.5
============================================ ===== ================================

In ``shift`` every partition port takes 40% of the 10 ns period.

Reset
-----

``rst_n`` (core) and ``presetn`` (APB) are active low. Each passes a two-flop synchronizer in its own clock domain for both assertion and release, so either may change at any time. Each clock must run for at least four of its cycles while its reset is asserted, and at power-up both resets must be asserted together, with both clocks running, for at least four ``pclk`` cycles. Either reset may also be used alone. What each one clears and keeps is given in the specification's "Resets" section.

After a core reset the cluster clears its register files. ``smp_ready``, ``op_ready`` and ``res_valid`` stay low until the clear has finished, at least 259 ``clk`` cycles after the synchronized reset ends. The first transfer is accepted once ``smp_ready`` or ``op_ready`` rises. ``pready`` is low while the APB side is in reset.

Scan
----

Every flip-flop is on a scan chain, and the clock gates are enabled in shift through ``scan_en``:

======= ======================================================================== ==============
Chains  Path                                                                     Flip-flops
======= ======================================================================== ==============
0 to 7  from ``scan_in[i]`` through the top's flip-flops, chain ``i`` of         2,250 to 2,256
        ``u_part0`` to ``u_part3`` (a lockup latch at each partition entry)
        and the top's flip-flops again to ``scan_out[i]``, on ``clk``
8       from ``scan_in[8]`` through the APB registers to ``scan_out[8]``,        124
        on ``pclk``
======= ======================================================================== ==============

The lengths come from the scan shift simulation (``make top-scan``) on the placed top of top-final-6. The released ECO partition passes the same simulation through its eight chains with 3,079 flip-flops, as many as the frozen partition has (``make eco2-checks``), so the lengths hold for the ECO design. Chains 2 and 6 invert their data from ``scan_in`` to ``scan_out``, and the others do not. Shift mode holds ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and ``presetn`` released (high), with both clocks at 10 ns. ``test_mode`` bypasses the reset synchronizers. In functional mode both ``scan_en`` and ``test_mode`` must be held at 0. No test patterns are handed off.

Open items
----------

No sign-off miss is open. Every level of both designs ends in ``SIGNOFF PASS`` (part-signoff-6, top-signoff-4, eco2-part-signoff-1, eco2-top-signoff-1), and ``signoff/pending``, where an open miss would stand with its figure and cause, is empty. The DRC deck of the sign-off runs covers only the windows that sign-off draws (174 of the top's 870 and 36 of the partition's 91 in top-signoff-4 and part-signoff-6), so part of the die is not checked by the deck.

The views' check of this hand-off passes and notes two items:

* 54 ``VDD`` and 61 ``VSS`` supply shapes reach 0.009 um beyond the outline. These are the M9 straps at the south edge and the ends of the M1 and M2 rails at the corners, and the GDS holds the same shapes.
* The timing models leave out the exceptions with ``-to`` (the clock-crossing bounds), as the timing tool warns when it writes them. These concern only paths inside the cluster.
