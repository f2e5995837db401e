Pathein-VPU integration notes
=============================

The cluster is integrated as one hardened block, ``pvpu_top``, which contains the four partitions ``u_part0`` to ``u_part3`` and the top's own logic. The SoC places one cluster beside each DSP core, with the core's program-control partition in the cluster's notch. The ports, registers and their behaviour are given in the Pathein-VPU interface document, and the floorplan and budgets in the chapter "Floorplan, clocks and budgets".

The cluster is handed off as release 2.0 at 1228.8 MHz, a new base layout of both levels, as release 3.1, its 1351.68 MHz grade (see The 1351.68 MHz grade), and as release 4.0, a derivative at 1228.8 MHz in a rectangle for an SoC floorplan with program control north of the cluster (see The rectangular derivative). Its RTL rounds half to even and saturates symmetrically, the two changes that releases 1.0 and 1.1 made after sign-off as ECOs of the partition ("ECOs of the partition"), and adds clock gates on the macros and on the registers that hold their values between operations (specification, Scan and clock gating). The cluster keeps the outline, pins and supply pins of release 1.1 (see Abstract). Releases 1.0 and 1.1 are rebuilt from commits fc849b9 and 0390b68, where ``make signoff`` builds every level of the release, signs it off and writes its hand-off (release-3 and release-4).

Releases 2.2, 3.2 and 4.2 replace releases 2.0, 3.1 and 4.0. They keep the partitions, outlines, pins, supply pins and abstracts, so the SoC takes them with the same floorplan, and each has a new layout of its top with the APB side's fixes at reset (interface, table of outcomes and ``STATUS``). Release 4.2 also carries ``ERROR.COEF_ACTIVE`` and ``ID`` ``0x5056_0002`` (see Release 4.2). The timing and power of the new tops are in the release notes (release-13, and part-clock-1 for release 3.2), and their clock paths in the timing models of their own hand-offs. In release 3.2 each partition's ``clk`` pin is driven through one buffer inside the cluster, which sets the partitions' registers in line with the top's at SS. The SoC sees this only in the models' tree paths of ``clk`` (278.4 to 378.9 ps at SS and 151.5 to 223.0 ps at FF at a 20 ps input edge, in the views' check of the hand-off in part-clock-1). Figures below that name release 2.0, 3.1 or 4.0 are those releases'.

Release 2.0 is signed off in r20-part-signoff-1 (the partition) and r20-top-signoff-2 (the top) and rebuilt by ``make signoff`` in release-5 and, byte for byte, in release-7. Release 3.0 is signed off in release-7 at all of its levels, release 3.1, which replaces it, in release-11, and release 4.0 in release-12. Timing and power that involve the register-file and coefficient macros rest on typical-only macro models with a 10% derate, so those figures are estimates.

The top's worst setup slack at SS is +40.6 ps, from ``scan_lockup_2_5`` into ``u_part2/scan_in[5]``, and its worst hold slack at FF is +7.5 ps, from ``smp_data[127]`` into the sample FIFO (r20-top-signoff-2, ``func``). No scan lockup latch borrows time. The partition has +15.2 ps of setup at SS and +7.9 ps of hold at FF (r20-part-signoff-1). In flat timing of both levels the worst setup slack at SS is +20.6 ps, at ``u_part2/g_lane[2].u_lane/u_cmac/p_re[25]``, and the worst hold slack at FF is +8.1 ps (``make flat-timing`` on release 2.0 in release-11). Release 2.0's own records give +20.0 ps, since the flat script then extracted the partition without the platform's layer and via resistances, which made flat setup pessimistic by up to 18 ps on single paths (r31-correlation-1). The correction is in the flat script only, so release 2.0's layouts, constraints, sign-off and hand-off do not change, and its hold figure stays +8.1 ps.

The 1351.68 MHz grade
---------------------

A faster grade of the same design runs ``clk`` at 739.8 ps and is released as 3.1, commit 96a5606, signed off under the release bars in release-11 (specification, Grades). Release 3.1 replaces release 3.0 (commit 6e0f92d, release-7) with the same RTL, ports and abstract and new layouts of both levels. It is a drop-in for release 2.0: the RTL, ports, outline, pins, supply pins and abstract are the same, so the SoC's floorplan and its four clusters take it unchanged (``scripts/check_abstract.py`` holds its LEF to release 1.1's, as for release 2.0). What changes for the SoC:

* ``clk`` runs at 739.8 ps, and ``rst_n``, ``presetn`` and the crossings are bounded to that period.
* The top's port budgets keep their absolute values (325, 450, 285 and 5,000 ps, see Port budgets), and the scan ports take 40% of 739.8 ps, 295.9 ps.
* The timing models and the clock tree delays are those of the grade's own hand-off, written by ``make handoff GRADE=1352`` into ``build/handoff_1352/``, whose ``MANIFEST`` names the release and the sign-off state of both levels of the grade. Sign-off's mean clock latency of the cluster at SS is 280.1 ps in release 3.1, against 307.9 ps in release 3.0 and 287.4 ps in release 2.0 (release-11-compare, release-7).
* The layout may hold SLVT cells, so the grade's GDS has the SLVT cell layouts besides the LVT and RVT ones.
* In ``func`` two scan lockup latches into ``u_part3`` borrow time (30.0 and 14.6 ps at sign-off), so the top's worst setup slack reads 0. The paths are scan shift paths, which carry no functional data while ``scan_en`` is 0. The worst edge-triggered setup slack is +3.8 ps, from the strips into the partitions, and the worst hold slack at FF is +4.5 ps (release-11).

The partition's own port budgets are re-split for the grade (see Partition port budgets). They concern the partition's sign-off only.

The rectangular derivative
--------------------------

Release 4.0 is the cluster in a rectangle, for the SoC floorplan that places program control north of each cluster (chapter "Floorplan, clocks and budgets", section "Rectangular derivative"). It runs ``clk`` at 813.8 ps and keeps release 2.0's RTL, ports, constraints, port budgets, scan chains and partition, whose layout and views are release 2.0's. Its top is new, with its own outline, floorplan, pins and layout, and it is signed off as ``pvpu_top_rect`` (``signoff/pvpu_top_rect.toml``). What the SoC sees that differs from the L:

* The outline is a rectangle of 295.38 x 185.76 um (54,869.8 um2) with no notch. The abstract's obstruction on every layer is the whole rectangle, and ``Pad`` stays free for the bumps.
* Samples and results keep the west edge, at y = 131.76 to 182.03 um. Every other pin stands on the north edge, which faces program control: the APB port, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, then ``clk`` (x = 143.77 um) and ``rst_n``, then ``op_valid``, ``op_ready`` and ``op_data``, 173 pins from x = 123.26 to 156.83 um on M5. The east and south edges have none.
* The supply mesh is the L's. Within the rectangle 24 ``VDD`` and 15 ``VSS`` bumps of the same pattern land on it. The top dropped 0.43% on ``VDD`` and 0.62% on ``VSS`` of its 2.0% share.
* The clock tree starts at the north pin. Its model's tree paths at a 20 ps input edge are 273.8 to 332.9 ps at SS, 201.6 to 250.0 ps at TT and 160.1 to 203.8 ps at FF for ``clk``, and the mean arrival at the registers is 299.7, 217.6 and 170.9 ps (289.2, 206.9 and 160.3 ps in release 2.0).
* The SoC balances ``pclk`` to the model's tree path at the edge that its own tree gives at the pin. At a 20 ps edge the model gives 75.1 to 81.8 ps at SS and 43.7 to 47.5 ps at FF (release-12). These are the earliest and the latest arrival at the 124 ``pclk`` registers without OCV. The clock report's 96.3 and 49.8 ps (release-12) are the mean arrival at the same registers, counted from the input of the ``BUFx2_ASAP7_75t_R`` that the sign-off constraints put on every input as a stand-in for the SoC's last clock buffer. The pin stands 14.7 um west and 8.8 um north of the tree's first buffer (``clkbuf_0_pclk``) and loads its driver with 3.85 fF at SS, 2.73 fF of it wire, against 0.67 fF in the L. At SS the stand-in gives it a 34.3 ps edge, at which the model reads 80.7 to 87.3 ps, and adds 12.2 ps of its own delay. At FF it gives a 15.8 ps edge (42.5 to 46.3 ps) and adds 5.3 ps. In the L its 11.3 ps edge and 2.0 ps of delay add about what a 20 ps edge does, so the two figures agree there (rect-pclk-1). The APB budgets count from a register of the cluster (``u_handshake_apb.req_wdata[24]$_DFFE_PP_/CLK``) and do not depend on the edge at the pin. ``pclk`` times only the APB ports, whose budgets are 5,000 ps.
* Power over the FIR window is 96.86 mW for the cluster, against 97.42 mW for release 2.0 and the derivative's limit of 97.69 mW, and 58.36 mW over the whole workload run.
* The hand-off is written by ``make OUTLINE=rect handoff`` into ``build/handoff_rect/``, with the same files as release 2.0's. Its partition files are release 2.0's, and the hand-off stops if the partition's final DEF differs from release 2.0's. Its abstract is compared with its own committed reference, ``doc/abstract/pvpu_top_rect_4.0.json`` (written by ``make OUTLINE=rect abstract-reference``), and a moved pin or a changed size stops it.

Release 4.2
-----------

Release 4.2 is the rectangle with the sticky flag ``ERROR.COEF_ACTIVE`` (``ERROR[1]``) and ``ID`` = ``0x5056_0002`` (specification, Coefficient store; interface, APB), built from the RTL with the patches of ``eco/`` applied, on a new layout of its top. Its outline, pins, supply pins and abstract are release 4.0's, and ``make OUTLINE=rect handoff`` writes it into ``build/handoff_rect/``. A driver reads ``ERROR[1]`` only where ``ID`` is ``0x5056_0002``. The L at both grades keeps ``0x5056_0001`` and has no flag. Its timing models give ``clk`` tree paths of 266.9 to 338.8 ps at SS, 195.4 to 254.4 ps at TT and 155.3 to 206.1 ps at FF, and ``pclk`` paths of 71.9 to 79.4, 53.1 to 58.8 and 41.8 to 46.3 ps, at a 20 ps input edge (the views' check of its hand-off, release-13). The SoC balances its clocks to these figures, not to release 4.0's. Release 4.1 made the same change in metal only on release 4.0's top and was never released.

Hand-off
--------

``make handoff`` writes the hand-off of release 2.2 into ``build/handoff/``, from the final databases of the partition (``build/pvpu_part/final``) and of the top (``build/pvpu_top/final``). The top's abstract, timing models and constraints are written from the top's final database, and the other files are copied. The first line of ``MANIFEST`` names the design that the folder holds. Each further line gives a file with its SHA-256 checksum, the run that it comes from and its source. The run is the name that ``make signoff`` gives its own run (``RELEASE_RUN``, ``make-signoff`` unless set), and ``HANDOFF_TOP_RUN`` and ``HANDOFF_PART_RUN`` name it for a hand-off made alone. A missing input stops the target. The hand-offs of releases 1.0 and 1.1 are written at their own commits.

The files are the following (``HANDOFF_FILES`` in ``flow/handoff.mk``, with ``MANIFEST`` and the checks):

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
``pvpu_part.lef``                      abstract of the partition
``pvpu_part_ss.lib``, ``_tt``, ``_ff`` timing models of the partition
``pvpu_part.gds``                      layout of the partition
``MANIFEST``                           the design handed off, then checksums, runs and sources
``check.txt``                          the check of the top's views (below)
``abstract.txt``                       the check of the cluster's abstract against release 1.1's (see Abstract)
``abstract_part.txt``                  the comparison of the partition's abstract with release 1.1's
====================================== ============================================================================

The timing models are written from the extracted top with the partitions' models of the same corner, each corner in a session of its own. They take the functional constraints without the driving cell, because the model would otherwise count that cell's delay into every arc. Each model has setup and hold arcs for the inputs, clock-to-output arcs for the outputs and the clock tree delays of ``clk`` and ``pclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``). Their ``area`` (22,556.77 um2 in r20-top-signoff-2) is not the outline's area.

The models leave out every path inside the cluster, the shift mode (``scan_en`` and ``test_mode`` have no arcs), power, and the bounds on the crossings between ``clk`` and ``pclk``, which are internal paths. Flat timing of both levels with their extracted parasitics (``make flat-timing``) covers the inside. It is met in ``func`` and ``shift`` at SS and FF (``make flat-timing`` on release 2.0).

The two SDC files are the sign-off constraints as the timing tool reads them on the final layout, written out whole so that they need none of the project's other files. Times are in ps and capacitances in fF, the units of the ASAP7 libraries, and the files set no units of their own.

The views' check (``flow/top/check_views.py``) compares the abstract's size and obstructions with the die outline in the final DEF, requires every port of the final netlist as a LEF pin and as a pin of each Liberty view, with its direction, and loads the abstract and the three views in the layout tool. ``make handoff-negative`` shows it failing on an abstract without the pin of ``op_data[40]``.

Abstract
^^^^^^^^

The SoC's floorplan is laid out around the cluster, so release 2.0 keeps the abstract of release 1.1: its size (295.38 x 282.96 um), the notch, every pin with its layer and shapes, and the supply pins on M8 and M9, which the SoC's bumps feed. ``scripts/check_abstract.py`` compares the handed-off ``pvpu_top.lef`` with ``doc/abstract/pvpu_top_1.1.json``, which ``scripts/abstract_ref.py`` wrote from the cluster's abstract in the hand-off of commit 0390b68. It compares the size, origin, class, site and symmetry, the direction, use and shapes of every pin, and the obstruction of every layer, which holds the notch and the open channels to the notch-edge pins, all to 0.0005 um. ``make handoff`` writes its result to ``abstract.txt`` and stops on any difference, and on any LEF statement that the script does not read.

The partition's abstract is compared in the same way with ``doc/abstract/pvpu_part_1.1.json`` and written to ``abstract_part.txt``. Its differences are listed but do not stop the hand-off, because the SoC sees only the cluster. A file that cannot be read does stop it. ``make abstract-negative`` runs the check on a small test abstract (``tests/abstract/``) and shows it failing on a moved pin, a changed size, a closed pin channel and a shortened supply strap, and stopping on a statement that it does not read.

ECO scripts
^^^^^^^^^^^

Release 2.0 carries no ECO, since its RTL already rounds and saturates as releases 1.0 and 1.1 did. The ECO scripts, patches and sign-off configurations of those releases stay at commits fc849b9 and 0390b68, and "ECOs of the partition" describes them with their make targets. Release 4.1 is the first metal-only change of the tops since release 2.0, made on release 4.0's rectangle with the spare cells below.

Spare cells and metal-only changes
----------------------------------

A metal-only change can use only the cells that the base layers hold. Releases 1.0 and 1.1 had one block of spares a lane beside each scaler and none at the top. Release 1.1's detection gates therefore stood 13 to 36 um from the result registers that fed them, its x1 gates drove up to 8.2 fF of wire, and its 68 wires across each pin channel's mouth, where the released wiring took 58 to 71% of the M3 and M5 tracks, made the router move 1,738 released nets (eco3-part-1). Release 2.0's base layout spreads smaller blocks over both levels, with stronger kinds, and keeps tracks free at the mouths.

Every block holds 15 spares with a ``TIELOx1`` and a ``TIEHIx1`` of its own. The ``TIELOx1`` ties every input of the block's spares except the flip-flop's clock, ``SE`` and ``SI``, 30 inputs in all, and the ``TIEHIx1`` is left free for a change that needs a constant one, so no tie net leaves its block. A block holds these kinds:

========== ==================================================================================================
Per block  Kinds
========== ==================================================================================================
1          ``SDFHx1``
2 each     ``NAND2x2``, ``NOR2x2``, ``INVx2``
1 each     ``AOI21x1``, ``OAI21x1``, ``AO21x2``, ``OA21x2``, ``AND2x2``, ``OR2x2``, ``BUFx2``, ``XOR2x2``
========== ==================================================================================================

An OAI21 with both OR inputs on one net serves as a NAND2, and an AOI21 with both AND inputs on one net as a NOR2. Release 2.0's base layout holds:

=========== ======= ======= ============= ================ ==========
Level       Blocks  Spares  ``SDFHx1``    Cells with ties  Area (um2)
=========== ======= ======= ============= ================ ==========
partition   28      420     28            476              55.93
top         16      240     16            272              31.96
=========== ======= ======= ============= ================ ==========

Each partition's blocks stand as follows (release 2.0's base layout, centres in partition coordinates):

============================ ============================================ ==============================================
Blocks                       Place                                        Centres (um)
============================ ============================================ ==============================================
``row0col0`` to ``row4col3`` a grid below the macro row, four columns     x = 7.9, 23.8, 39.7, 55.6 and
                             and five rows                                y = 17.8, 32.4, 47.3, 61.8, 76.7
``lane0`` to ``lane3``       in the pin channels, at the centre of each   (11.9, 96.9), (16.5, 102.3), (45.0, 96.9),
                             lane's result registers                      (51.4, 96.9)
``north0`` to ``north3``     above the macro row, on the grid's columns   x as in the grid, y = 122.6
============================ ============================================ ==============================================

At the top, four blocks stand beside each of the sequencer, the final reduction, the sample FIFO and the result FIFO. The chapter "Floorplan, clocks and budgets" gives how the blocks of both levels are sized and placed.

A change can now reach spares in these places:

* in a partition, a block about every 16 um across and 15 um up the rows below the macro row, so every cell there stands within about 8 um in x and in y of a block's centre
* inside each pin channel, a block beside the result registers of each lane, close to the scalers, the write-data select and the window registers
* above the macro row, a block on each column beside the registers of the north ports
* at the top, beside the sequencer, the final reduction and both FIFOs

The strips, ``win_wrap``, the coefficient store and the APB registers have no block of their own, so a change there must reach the nearest block at the top or rewire cells that are already there.

Release 4.1 took 16 spares of release 4.0's top, 12 in ``sequencer2`` and 4 in ``reduction1``, the nearest blocks to ``u_core_regs`` and the handshake, 25 to 35 um from them: the ``SDFHx1`` of ``sequencer2`` for the flag, its ``INVx2`` as the only load of the flag's ``QN`` (which is also the chain's link), and 14 gates (eco-rect-1). The other 224 spares of the top and all 420 of each partition keep their ties. In the L the nearest block stands 63 um from those registers, and the same change loaded the decode path into ``u_handshake_core.resp_rdata[1]`` enough to miss flat setup (eco-l-1), so a later change of the L's APB or core registers needs spares beside them, which only a new base layout can place. Release 4.2's new layout holds every spare of its top free.

The spare flip-flops are clocked by ``clk`` through the clock tree, and each is on one of the existing scan chains, because the cluster keeps its nine chain ports and the scan shift simulation requires every scan flip-flop on exactly one chain. A change that takes a spare flip-flop must keep its chain whole. The flip-flop stays in its chain with ``SI`` and ``SE`` as they are, and only ``D`` and its output are joined to the new logic, so the chain keeps its length and order. A chain reconnected around the flip-flop would leave a scan flip-flop on no chain, which the simulation fails. Where a change does alter a chain, the netlist and the chain order file of the placement (``scan_chains.txt``, which the simulation reads) are changed together, and each top chain runs through the same partition chain in all four partitions. Either way the change runs the scan shift simulation of the partition and of the top again (``make part-scan`` and ``make top-scan``).

Routes out of a pin channel cross its mouth at the macro row's south edge (y = 84.24 um). Within each channel, between the keep-outs, the floorplan takes the M3 and M5 tracks that keep their spacing from the M5 straps and puts a routing blockage on every fourth of them, from 2.16 um below to 2.16 um above that edge. The router of release 2.0's base layout leaves these tracks empty, and the blockages stay in its final database:

============ ================ ====================== ======================
Mouth        x (um)           M3 tracks blocked      M5 tracks blocked
============ ================ ====================== ======================
west         9.44 to 22.31    75 of 299 clear        54 of 218 clear
east         41.19 to 54.06   75 of 301 clear        55 of 219 clear
============ ================ ====================== ======================

In a build of release 2.0's partition without the blockages (r20-build-1), only 0 to 2 M3 and 15 to 33 M5 tracks stayed free over that band, against the 68 crossings a mouth that release 1.1 needed. A change removes the blockages on the tracks that its own routes pass through.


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

The operation port and the core clock face the program-control partition across the notch edges. The pins on the notch edges stand two tracks (0.096 um) back from the edges, because the router took the notch as an obstruction and flagged pins that touched it. The abstract keeps the 0.096 um from each of these pins to the edge free of obstruction on the pin's layer, as wide as the pin, so the SoC's router reaches them from the notch. In the final DEF of release 1.1's top (top-final-6) no wire of another net and no supply shape lies in these channels. Release 2.0's routed DEF was not checked for this, and its abstract's channels are free of obstructions, as release 1.1's.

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

A pad joins the M9 straps of its own net that lie wholly under it. The abstract gives the M8 and M9 straps as the supply pins, together with the ends of the M1 and M2 rails at the outline, which are not meant as connections. Static drop is shared as 1.0% for a partition and 2.0% for the top, of 3% per rail. The drop from the SoC's supply to the bumps is outside that budget. The partition dropped 0.127% on ``VDD`` and 0.123% on ``VSS`` (r20-part-signoff-1), and the top 0.58% on ``VDD`` and 0.85% on ``VSS`` (r20-top-signoff-2).

Power is signed off over the FIR window of the bench's workload run, from 9,904 to 13,058 ns (the ``[power]`` window of the sign-off configurations). The partition drew 21.09 mW over the window (r20-part-signoff-1) and 12.31 mW over the whole run (``make power-whole`` on the same layout). The top's sign-off gave 97.42 mW over the window for the whole cluster (r20-top-signoff-2), of which 84.36 mW are the four partitions' own runs, 5.96 mW the two coefficient macros and 7.10 mW the top's cells. Over the whole run the cluster drew 58.67 mW (``make power-whole``).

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

The clock tree delays are the timing models' ``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge at an input slew of 20 ps, from the hand-off of the layout signed off in r20-top-signoff-2. The mean arrival at the registers comes from the clock report of the top's final timing on the same layout:

====== ======================== =============== ======================== ===============
Corner ``clk`` min to max (ps)  ``clk`` mean    ``pclk`` min to max      ``pclk`` mean
====== ======================== =============== ======================== ===============
SS     262.0 to 309.8           289.2           117.4 to 123.8           120.0
TT     190.7 to 231.0           206.9           86.6 to 91.4             87.0
FF     147.3 to 186.5           160.3           68.6 to 72.5             68.3
====== ======================== =============== ======================== ===============

Port budgets
^^^^^^^^^^^^

Each port delay counts from the mean clock arrival at the cluster's registers, not from the clock pin. In the constraints every port delay names as its reference pin the clock pin of the register nearest that mean (``u_res_fifo.head_data[60]$_DFF_P_/CLK`` for ``clk`` and ``u_apb.scratch[24]$_SDFFE_PP0P_/CLK`` for ``pclk`` in r20-top-signoff-2). The SoC's registers on these ports must therefore be clocked at the cluster's mean arrival, which is what a clock tree that takes the cluster's clock pin as a sink with the model's tree delay gives. Every minimum delay is 0 ps.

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
``scan_in[7:0]``, ``scan_en``, ``test_mode`` in    325.5 (40% of the period),       ``clk``
                                                   295.9 at 1351.68 MHz
``scan_out[7:0]``                            out   as ``scan_in``                   ``clk``
``scan_in[8]``, ``scan_out[8]``              in,   4,000                            ``pclk``
                                             out
============================================ ===== ================================ ===============

In ``shift`` every port takes 4,000 ps at the 10 ns period. The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. ``rst_n`` and ``presetn`` are bounded to one ``clk`` period of the grade (813.8 or 739.8 ps) and have no hold check (see Reset). Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% OCV on cells and wires.

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Each partition signs off alone against the budgets below (``[[timing.port]]`` in ``signoff/pvpu_part.toml`` and ``signoff/pvpu_part_1352.toml``). They are derived in the chapter "Floorplan, clocks and budgets", section "Port budgets". Each counts from the mean clock arrival at the partition's registers, every minimum delay is 0 ps, and the inputs are driven by ``BUFx2_ASAP7_75t_R`` and the outputs loaded with 5 fF. The top and the flat timing of both levels hold the other side of each budget.

============================================ ===== ==================== ====================
Partition ports                              Dir   Outside, 1228.8 MHz  Outside, 1351.68 MHz
                                                   (ps)                 (ps)
============================================ ===== ==================== ====================
``srst_n``, ``bc_uop``, ``bc_coef``,         in    500                  440
``bc_wdata``
``up_rdata``, ``up_sum``, ``up_exp``         out   500                  440
``win_in``                                   in    578.8                500
``win_out``                                  out   358.8                300
``scan_en``, ``test_mode``, ``scan_in``      in    325.5 (40%)          295.9 (40%)
``scan_out``                                 out   325.5                490 (295.9 in 3.0)
============================================ ===== ==================== ====================

In ``shift`` every partition port takes 40% of the 10 ns period. From release 3.1 on, a scan output of the 1351.68 MHz grade's partition must leave by 250 ps after its mean arrival, so that the top's lockup latch, which opens half a cycle after its clock, can take the bit (r31-lockup-1). The budget concerns the partition's own sign-off and the top's latches. The cluster's ports keep their budgets.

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
0 to 7  from ``scan_in[i]`` through the top's flip-flops, chain ``i`` of         2,245 to 2,250
        ``u_part0`` to ``u_part3`` (a lockup latch at each partition entry)
        and the top's flip-flops again to ``scan_out[i]``, on ``clk``
8       from ``scan_in[8]`` through the APB registers to ``scan_out[8]``,        124
        on ``pclk``
======= ======================================================================== ==============

The lengths come from the scan shift simulation (``make top-scan``) on the placed top of the layout signed off in r20-top-signoff-2, in which chain 0 inverts its data from ``scan_in`` to ``scan_out`` and the others do not. Shift mode holds ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and ``presetn`` released (high), with both clocks at 10 ns. ``test_mode`` bypasses the reset synchronizers. In functional mode both ``scan_en`` and ``test_mode`` must be held at 0. No test patterns are handed off.

Open items
----------

Both levels of release 2.0 ended in ``SIGNOFF PASS`` (r20-part-signoff-1, r20-top-signoff-2), and release-5 rebuilds them. No miss stands in ``signoff/pending``, where an open miss would stand with its figure and cause. The DRC deck of the sign-off runs covers only the windows that sign-off draws (174 of the top's 870 and 36 of the partition's 91 in r20-top-signoff-2 and r20-part-signoff-1), so part of the die is not checked by the deck.

The views' check of release 2.0's hand-off passed and noted two items:

* 54 ``VDD`` and 61 ``VSS`` supply shapes reach 0.009 um beyond the outline. These are the M9 straps at the south edge and the ends of the M1 and M2 rails at the corners, and the GDS holds the same shapes.
* The timing models leave out the exceptions with ``-to`` (the clock-crossing bounds), as the timing tool warns when it writes them. These concern only paths inside the cluster.
