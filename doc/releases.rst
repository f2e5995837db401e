Pathein-VPU releases
====================

The cluster is released as three designs around one partition: the L at 1228.8 MHz, the same L at 1351.68 MHz (the faster grade, eleven times the NR sample rate), and a rectangle at 1228.8 MHz for an SoC floorplan with program control north of each cluster. A release is a commit on which one ``make signoff`` from a fresh clone with an empty build folder gave ``SIGNOFF PASS`` under the release bars at every level. Each release is known by the run that signed it off, and the run's record is in ``runs/``.

======== ========= ================================================================== ===========
Release  Commit    Design                                                             Record
======== ========= ================================================================== ===========
4.2      3dcea97   release 4.0 with ``ERROR.COEF_ACTIVE``, ``ID`` ``0x5056_0002`` and  release-14
                   the APB side's fixes at reset, on a new layout of its top
3.2      d422612   release 3.1 with the APB side's fixes at reset, on a new layout    release-15
                   of its top whose partitions' clocks are balanced on the routed
                   wires
2.2      3dcea97   release 2.0 with the APB side's fixes at reset, on a new layout    release-14
                   of its top
4.0      6166bc8   the rectangular derivative at 1228.8 MHz: release 2.0's partition  release-12
                   and RTL in a 295.38 x 185.76 um top, its own floorplan and pins
3.1      96a5606   release 3.0 with a shallower partition tree, a 490 ps scan-output  release-11
                   budget, SLVT lockup latches, threshold recovery at the top and
                   the flat extraction's resistances corrected
3.0      6e0f92d   the 1351.68 MHz grade of release 2.0: the same RTL, ports, outline release-7
                   and abstract, SLVT swaps in the layout, port budgets re-split
2.0      e3cd241   new base layout: rounding and saturation in the RTL, clock gates   release-5
                   on the macros' clocks and on registers that hold, spare blocks
                   over both levels, free tracks at the pin channels' mouths
1.1      0390b68   release 1.0's partition with the saturation ECO in metal only      release-4
1.0      fc849b9   the frozen partition with the rounding ECO                         release-3
======== ========= ================================================================== ===========

The released designs are release 2.2 of the L at 1228.8 MHz, release 3.2 of the 1351.68 MHz grade and release 4.2 of the rectangle. Their hand-offs are written by ``make handoff`` into ``build/handoff``, by ``make GRADE=1352 handoff`` into ``build/handoff_1352`` and by ``make OUTLINE=rect handoff`` into ``build/handoff_rect``. Releases 2.1 and 4.1 were metal-only changes that were never released (see Releases 2.2, 3.2 and 4.2).

Building a release
------------------

``make signoff`` at the head builds and signs off both grades and the rectangle, and writes the hand-offs of releases 2.2, 3.2 and 4.2 only while the final DEFs of both levels equal ``doc/abstract/release_2.2_defs.sha256``, ``release_3.2_defs.sha256`` and ``release_4.2_defs.sha256``. Releases 2.0, 3.1 and 4.0 are rebuilt from their own commits, e3cd241, 96a5606 and 6166bc8, and their DEF checksums stay in ``doc/abstract/`` for that.

Releases 1.0 and 1.1 are rebuilt from their own commits, where the ECO patches, flows and configurations live (see Releases 1.0 and 1.1).

Release 2.0
-----------

Release 2.0 is commit e3cd241, a new base layout of both levels whose aim is power, with release 1.1's function in its RTL. One ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release RELEASE_RUN=release-5`` from a fresh clone with an empty build folder (release-5) built both levels to GDS and gave ``SIGNOFF PASS`` under the release bars for ``pvpu_part`` and ``pvpu_top``, with the power goals met. The project's own checks passed in the same run, and ``make handoff`` wrote the hand-off of release 2.0, whose abstract keeps release 1.1's size, notch, pins and supply landings. Release-7 rebuilt it from the head, byte for byte.

.. figure:: ../runs/pvpu_part_routed.png
   :width: 200

   Release 2.0's routed partition (r20-part-signoff-1, whose final DEF release-5 rebuilt byte for byte).

Power over the FIR window
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's power and drop in its own records (40.01 mW a partition, 175.78 mW the cluster) were averaged over the whole ``workload`` run of the testbench, whose FIR is 23% of the run, and were diluted by idle time and configuration writes. From release 2.0 on, both levels judge power and drop over the FIR (from ``workload_start_ns`` to ``workload_end_ns``), and the goals of release 2.0 are 90% of release 1.1's figures over that window.

============================== ============== ============== ============== ============== ================
Level, mW                      1.1, FIR       2.0, FIR       goal           1.1, whole     2.0, whole
============================== ============== ============== ============== ============== ================
partition                      48.28          21.09          43.45          40.01          12.31
top, with four partitions      209.87         97.42          188.88         175.78         58.67
============================== ============== ============== ============== ============== ================

The breakdown of release 1.1 (base11-power-1) showed that 55% of a partition's power over the FIR was the register-file macros' clock-pin energy at every edge, while the macros were read in 6.5% of the cycles and written in 0.6%. Release 2.0 runs each macro clock pin behind a gate opened by its port's enable, the coefficient macros behind gates opened by their chip enables, and the partition's sample, read-out and adder-tree registers and the final reduction behind gates opened by the micro-op bits that change them (design review, cases G1 to G6). The logic alone, without the macros, falls by 12.7% in the partition. Each change, its estimate by the flow's own power estimate and its signed-off saving are in r20-power-1. Gates on the strips were tried and left out, because the top did not route with them (r20-build-1). The static drop over the FIR stays within its shares in both releases, so release 1.1 has no finding there.

.. figure:: ../runs/pvpu_part_power_1.1.png
   :width: 300

   Power density of release 1.1's partition over the FIR window (base11-power-1).

.. figure:: ../runs/pvpu_part_power_2.0.png
   :width: 300

   Power density of release 2.0's partition over the FIR window (release-5).

The 1351.68 MHz grade
---------------------

Release 3.0 is commit 6e0f92d, the 1351.68 MHz grade of release 2.0's design. It is built from the same RTL and stage scripts, and was signed off at all four levels in release-7 from a fresh clone of commit 6e0f92d.

Release 3.1 is commit 96a5606, the grade's released design and the default of ``make handoff GRADE=1352``. It keeps release 3.0's RTL, ports, outline, abstract, macro places, pin sides, top floorplan and spare plan, and changes the grade's clock trees, scan-output budget, lockup latches and recovery after routing (r31-correlation-1, r31-tree-1, r31-top-tree-1, r31-lockup-1, r31-recovery-1). One ``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-11`` from a fresh clone of 96a5606 with an empty build folder (release-11) built both grades to GDS and gave ``SIGNOFF PASS`` under the release bars at all four levels (``pvpu_part``, ``pvpu_top``, ``pvpu_part_1352``, ``pvpu_top_1352``). Every power goal was met, the project's own checks of both grades passed and both hand-offs were written. ``signoff/pending`` is empty. The 1228.8 MHz grade built from that clone gave release-5's final DEFs byte for byte, so release 2.0 stays the released design of that grade and the default of ``make handoff``. Release 3.0 stays buildable from 6e0f92d.

=========================================== ============================ ============================
Figure                                      1228.8 MHz (release 2.0)     1351.68 MHz (release 3.1)
=========================================== ============================ ============================
``clk`` period                              813.8 ps                     739.8 ps
sign-off configurations                     ``signoff/pvpu_part.toml``,  ``signoff/pvpu_part_1352.toml``,
                                            ``signoff/pvpu_top.toml``    ``signoff/pvpu_top_1352.toml``
build folders                               ``build/pvpu_part``,         ``build/pvpu_part_1352``,
                                            ``build/pvpu_top``           ``build/pvpu_top_1352``
make                                        ``make ...``                 ``make GRADE=1352 ...``
power goal, partition and cluster           43.45 mW, 188.88 mW          23.84 mW, 110.65 mW
=========================================== ============================ ============================

The grades share the RTL, the bench and the stage scripts. Each has its own constraints (``flow/sdc/pvpu_grade_*.sdc`` with the clock and the partition's port budgets), design files, sign-off configurations, locked limits, build folders and hand-off. The 1351.68 MHz grade's layout may use SLVT cells, which timing repair swaps in on failing paths. A stage after routing swaps back the SLVT cells whose slack allows it, in the partition and, from release 3.1 on, at the top. The grade's partition builds its clock tree without the data paths on 50 um leaves (r31-tree-1), and its scan outputs take 490 ps outside (r31-lockup-1).

Release 2.0's layouts timed at 739.8 ps missed by 58.8 ps in the partition, spread evenly over the multiply-accumulate pipeline (r30-gap-1). Vt alone closed it, with the partition's port budgets re-split from that run and no change of RTL (r30-closure-1).

Release 3.1 draws 22.45 mW a partition and 103.69 mW the cluster over its FIR window (2,867 ns at 739.8 ps), against its goals of 23.84 and 110.65 mW, and 12.41 and 59.53 mW over the whole run (release-11). Outside the fixed macro figures that is 10.69 pJ a cycle in the partition and 51.26 pJ in the cluster, 0.4% above and 0.1% below release 2.0, where the goals allow 10% (release-11-compare). Release 3.0 drew 22.84 and 105.71 mW (r30-closure-1).

.. figure:: ../runs/pvpu_top_1352_routed.png
   :width: 400

   Release 3.1's routed top (r31-record-1352).

.. figure:: ../runs/pvpu_part_1352_routed.png
   :width: 200

   Release 3.1's routed partition (r31-record-1352).

.. figure:: ../runs/pvpu_part_power_1352.png
   :width: 300

   Power density of release 3.1's partition over the FIR window (release-11).

Open items of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

These items are not sign-off misses.

* In ``func`` two lockup latches at chain entries of ``u_part3`` borrow time, 30.0 and 14.6 ps at sign-off (37.3 ps flat), against 11.5 and 8.1 ps in release 3.0, so sign-off's setup figure of the top is 0. The latches of ``u_part2`` and ``u_part3`` stand 23 to 28 um east of their scan inputs, outside the strips' regions, and the hop to them takes up to 122 ps where the new budget allows 75 (r31-lockup-1). The path is a scan chain, which shifts at 10 ns. Every edge-triggered path meets, the worst at +3.8 ps flat.
* The aims of r31-top-tree-1 are missed after three attempts each. The top has 2,243 hold buffers against release 2.0's 1,259, the partitions' registers arrive 8 to 21 ps after the top's mean at FF, and the partition has 1,309 hold buffers against release 3.0's 1,187. Sign-off's clock skew figure of the top rose from 29.5 to 63.0 ps, while port skew stays within its limit (17.8 ps). The figure is the spread of ``clk`` arrivals over the top's own clock pins at SS, from the lockup latch ``scan_lockup_1_5`` at 231.0 ps to the strip registers ``u_strip3.up_rdata[71]`` and ``u_strip3.up_rdata[101]`` at 294.0 ps (r31-skew-read-1). The edge-triggered registers alone spread over 33.3 ps.

The rectangular derivative
--------------------------

Release 4.0 is commit 6166bc8, the rectangular derivative of release 2.0 at 1228.8 MHz, signed off as ``pvpu_top_rect``. It keeps release 2.0's RTL, partition, constraints, port budgets, scan chains and spare plan, and has its own top outline, floorplan, pins and layout. One ``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-12`` from a fresh clone of 6166bc8 with an empty build folder (release-12) built all three builds to GDS and gave ``SIGNOFF PASS`` under the release bars at all five levels (``pvpu_part``, ``pvpu_top``, ``pvpu_part_1352``, ``pvpu_top_1352``, ``pvpu_top_rect``). Every goal was met, the project's own checks of all three builds passed and the three hand-offs were written. The L's final DEFs equal release-5's at 1228.8 MHz and, at 1351.68 MHz, those of a rebuild of 96a5606 on the same day (release-11's files were not kept), byte for byte, so releases 2.0 and 3.1 stay the released designs of the L.

Release 4.0 puts release 2.0's four partitions in a row under a band of 56.16 um that holds the strips, the hub, the FIFOs, the APB registers, the coefficient macros and the spare blocks. Samples and results enter and leave on the west edge, and decoded operations, APB, ``clk``, the resets and the scan and test pins on the north edge, facing program control. The hub stands near the band's centre, so that the farthest strip is about 107 um from the sequencer. The chapter "Floorplan, clocks and budgets" (section "Rectangular derivative") derives the outline and gives the reason for each place, and the integration notes list what the SoC sees that differs from the L. The records of its floorplan, clock tree and latches are rect-place-1, rect-groute-1, rect-tree-1 and rect-compact-1.

The figures below are from release-12, against release 2.0's top from the same run.

=========================================== ================== ==================== ====================
Figure                                      Goal or limit      L, release 2.0       rectangle, 4.0
=========================================== ================== ==================== ====================
bounding box                                                   295.38 x 282.96 um   295.38 x 185.76 um
die area                                    at most 56,000 um2 62,686 um2           54,869.8 um2
power over the FIR window, cluster          at most 97.69 mW   97.42 mW             96.86 mW
power over the whole run, cluster                              58.67 mW             58.36 mW
top setup at SS, hold at FF                 met, 5% OCV        +40.6, +7.5 ps       +65.1, +8.1 ps
flat timing, setup SS, hold FF              met                +20.6, +8.1 ps       +20.6, +8.4 ps
lockup latches, worst setup, borrow         no borrow          +54.0 ps, none       +65.1 ps, none
top clock skew, port skew at SS             port: 40.7 ps      23.9, 10.8 ps        22.3, 11.4 ps
top mean insertion at SS                                       287.4 ps             301.5 ps
hold buffers, repair buffers at the top                        1,259, 6,526         1,128, 5,625
top wire length                                                375,448 um           275,755 um
top static IR drop, VDD and VSS             2.0% share of 3%   0.58%, 0.85%         0.43%, 0.62%
=========================================== ================== ==================== ====================

The rectangle is 12% smaller than the L's own area and 34% smaller than its bounding box. Its power goal is release 2.0's figure plus 2% of the top's own 13.06 mW. A smaller rectangle of 181.44 um height (53,593.7 um2) also signed off, with 2,822 hold buffers and +44.2 ps of setup, and was not taken (rect-compact-1).

.. figure:: ../runs/pvpu_top_rect_routed.png
   :width: 400

   Release 4.0's routed top, the layout signed off in release-12.

The early sign-off of the rectangle's configuration was added to CI for this release. Before that step, CI took 5.4 minutes on an idle machine at commit 358caa1.

Open items of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

These items are not sign-off misses.

* The partitions' registers arrive 12.5 to 14.4 ps after the top's registers' mean at FF and 1.3 to 7.2 ps after it at SS, where release 2.0's arrive 7.7 to 8.3 ps after it at FF and 3.2 to 4.3 ps before it at SS, since the trunk from the north pin is longer. Hold repair covers it with fewer buffers than release 2.0's, and no attempt was made to pull the partitions earlier (rect-tree-1).
* The Liberty views of the hand-off give ``pclk`` paths of 75.1 to 81.8 ps at SS, against a mean insertion of 96.3 ps in the flow's own clock report. Both cover the same 124 registers. The report counts from the sign-off constraints' ``BUFx2`` stand-in on the pin, whose 12.2 ps and whose 34.3 ps edge into the pin's 3.85 fF make the difference, so the models are right (rect-pclk-1; integration notes, "The rectangular derivative").
* No congestion map was drawn, because the router draws none and OpenROAD's heat map came out empty offscreen. The global route was judged by the router's overflow figures (rect-groute-1).
* The smaller rectangle of rect-compact-1 (53,593.7 um2) signed off outside the release configuration, with more than twice the hold buffers, and got no own checks or hand-off. The released outline is 295.38 x 185.76 um.

Releases 2.2, 3.2 and 4.2
-------------------------

Releases 2.2, 3.2 and 4.2 fix two faults of the APB side at reset that every earlier release has (design review, cases H1 and H2). A core reset that reached the core side within two ``clk`` cycles after the APB side had left its reset started a common-reset exchange, which dropped the request of a transfer that the APB side had already begun, and ``pready`` never rose. The handshake's APB half now ends such a transfer with ``pslverr`` and zero data. A common reset whose core half ended first lost ``STATUS.CORE_RESET``, because the APB reset still asserted cleared the flag once the core's note had fallen. The APB reset now clears it only until a note arrives (interface, table of outcomes and ``STATUS``). The testbench's ``reset_apb`` and ``reset_both`` runs hold both inputs at the rated clocks and with ``clk`` paced to 25 ns. They fail on the RTL of commit 354ebc1 and pass on the fixed RTL, with and without release 4.1's patches (apb-reset-1).

The partitions do not change and their final DEFs equal releases 2.0's and 3.1's. Each top is a new layout from the fixed RTL, and the rectangle's from the RTL with release 4.1's patches applied by ``flow/patched.mk``, so release 4.2 carries ``ERROR.COEF_ACTIVE`` and ``ID`` ``0x5056_0002``. Three changes of the top's flow came with the new layouts (r22-build-1): each coefficient macro's clock gate is held beside its macro's pin, the route stage reads the constraints again on the routed wires before its repair, and at 1351.68 MHz a clock leaf whose registers see over 70 ps of slew at SS takes the SLVT twin of its buffer. A fourth came with release 3.2's final layout (part-clock-1). After detailed routing a partition whose registers arrive more than 20 ps before the top's at SS gets a buffer before its ``clk`` pin, since flat timing counts the port budgets from the registers of both levels. Release 3.2's four partitions each take one, and its flat hold at SS is +21.3 ps. Releases 2.2 and 4.2 take none. The final DEFs of both levels are in ``doc/abstract/release_2.2_defs.sha256``, ``release_3.2_defs.sha256`` and ``release_4.2_defs.sha256``, and each hand-off stops unless the build equals them.

Every level was signed off under the release bars in a working build, one run at a time, after the record rows of the tops had been renewed by runs with ``--record`` (release-13, and part-clock-1 for release 3.2's top). Releases 2.2 and 4.2 were declared at 3dcea97 by one ``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-14`` from a fresh clone with an empty build folder (release-14). One ``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-15`` from a fresh clone of d422612, release 3.2's commit, with an empty build folder then gave the final DEFs of all three releases byte for byte, ``SIGNOFF PASS`` under the release bars at all five levels and every step passing (release-15). A plain ``make signoff RELEASE_RUN=release-16`` from a fresh clone of 2649f4b, with no build folder and no thread count given, did the same (release-16). Releases 2.2, 3.2 and 4.2 meet the definition of a release above.

=========================================== ============== ============== ============== ============== ============== ==============
Figure                                      2.2            2.0            3.2            3.1            4.2            4.0
=========================================== ============== ============== ============== ============== ============== ==============
top setup at SS (sign-off)                  0, latch       +40.6 ps       0, latch       0, latch       +49.1 ps       +65.1 ps
top hold at FF (sign-off)                   +6.4 ps        +7.5 ps        +7.0 ps        +4.5 ps        +6.6 ps        +8.1 ps
flat setup at SS, edge-triggered            +7.6 ps        +20.6 ps       +4.4 ps        +3.8 ps        +20.6 ps       +20.6 ps
largest latch borrow, flat SS               19.3 ps        none           89.4 ps        30.0 ps        none           none
flat hold at SS                             +21.5 ps       --             +21.3 ps       --             +25.5 ps       --
flat hold at FF                             +8.1 ps        +8.1 ps        +8.1 ps        +4.7 ps        +8.7 ps        +8.4 ps
top static drop, worst rail                 0.83%          0.85%          0.89%          0.93%          1.25%          0.63%
power over the FIR window, cluster          97.73 mW       97.42 mW       104.02 mW      103.69 mW      96.70 mW       96.86 mW
=========================================== ============== ============== ============== ============== ============== ==============

The figures of releases 2.2 and 4.2 are release-13's, release 3.2's part-clock-1's, release 2.0's and 4.0's release-12's and release 3.1's release-11's. Older records give no flat hold at SS for releases 2.0, 3.1 and 4.0. The L at 1228.8 MHz lost its setup margin at the top, since two lockup latches before ``u_part2`` now borrow. Release 3.2's latches into ``u_part3`` borrow more than release 3.1's, since ``u_part2``, which launches into them, is now clocked later. Both are listed in the README.

Release 2.1 (the flag on the L in metal only) missed flat setup at SS by 5.9 ps because the L's spare blocks stand 63 um or more from the core and APB registers (eco-l-1). Release 4.1 (the same change on release 4.0) was signed off under the release bars in a working build (eco-rect-signoff-1), but the clean run that was to declare it was never made, and release 4.2 replaces it.

Release 4.1's figures against release 4.0's, from eco-rect-signoff-1 and release-12:

=========================================== ============================ ============================
Figure                                      Release 4.1                  Release 4.0
=========================================== ============================ ============================
cells added, removed, resized, moved        0, 0, 0, 0                   --
spares taken, of the top's 240              16 (``sequencer2`` 12,       none
                                            ``reduction1`` 4)
nets new, released nets rerouted, moved     15, 14, 0                    --
layers changed                              M2 to M7, V1 to V6           --
top setup at SS, hold at FF (sign-off)      +65.0 ps, +8.1 ps            +65.1 ps, +8.1 ps
flat setup at SS, hold at FF                +20.6 ps, +7.7 ps            +20.6 ps, +8.4 ps
worst new path at SS (flat)                 +55.3 ps                     --
drop, VDD and VSS                           0.434%, 0.625%               0.434%, 0.625%
power over the FIR window                   96.857 mW (goal 97.69)       96.856 mW
=========================================== ============================ ============================

Releases 1.0 and 1.1
--------------------

Releases 1.0 and 1.1 carry the rounding and saturation ECOs of the frozen partition (ECO document, "ECOs of the partition"). They are rebuilt from their own commits, where their ECO patches, flows and configurations live, and release 2.0 is rebuilt from e3cd241 in the same way when it cannot be written from the head. The locked limits have since grown by the two limits files of the 1351.68 MHz grade, so a clone of an older commit fails the lock check of every sign-off run until they are copied in. They are taken from the head of this repository, whose copies the lock check holds equal to the locked files, for example::

   git clone REPOSITORY release-1.1 && cd release-1.1 && git checkout 0390b68
   git checkout origin/HEAD -- 'signoff/*.limits.toml' tb/pvpu_tb.sv tb/models
   signoff lock
   ln -s /path/to/an/empty/cache build
   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release RELEASE_RUN=release-1.1

``signoff lock`` must end in ``LOCK PASS`` before the build starts. On clones of fc849b9, 0390b68 and e3cd241 it ended in ``LOCK FAIL`` before the copy and in ``LOCK PASS`` after it (r30-review-1). Only the lock was run in those clones. Releases 1.0 and 1.1 were not rebuilt from their commits in this work, and release 2.0 was rebuilt only through the head.
