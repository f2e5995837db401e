part-clock-1: the partitions' clocks against the top's registers, 1351.68 MHz grade
===================================================================================

Release 3.2's first layout (r22-build-1) missed flat hold at SS by 1.8 ps, in ``func`` and ``shift``, at ``scan_in[7]`` into ``u_handshake_core.resp_rdata[15]/SI``, where the top's own timing read +20.3 ps. Flat timing counts the port budgets from the mean clock arrival of both levels' registers, and the top's timing from the top's registers alone. The partitions' registers arrived 23.5 to 44.8 ps before the top's mean at SS, which pulled the flat reference 22 ps earlier than the top's.

Cause
-----

The route stage evens the top's tree out on the global routes. On this top the estimate read the registers from 327.0 to 385.0 ps at SS, and the evening delayed the early branches to the latest one: the top's mean went from 345.2 to 384.7 ps, the partitions' pins from 110.2–150.0 to 146.1–161.5 ps. On the routed wires the top's registers came back 31.5 ps earlier and the partitions' pins 7 to 21 ps earlier, so the partitions ended 24 to 45 ps early at SS and balanced at FF. A ``-max_skew`` of 40 or 60, and an evening that looks at the data paths, gave the same tree, with the skew of ``clk`` at 94.8 ps in each.

Fix
---

After detailed routing, the route stage measures each partition on the extracted wires (pin arrival plus the insertion delay of its timing view, against the top's register mean). A partition more than 20 ps early at SS gets a ``BUFx4_ASAP7_75t_R`` just outside its edge before its ``clk`` pin, routed at once, and the measure is repeated. One buffer moved a partition 34.6 to 43.6 ps later at SS and 17.0 to 22.2 ps at FF, so 20 ps is about half a step. The routed repair then runs on the new clocks as before. The L at 1228.8 MHz and the rectangle read -12.8 and -13.7 ps at their earliest partition in their final views, so they take no buffer.

From ``build/pvpu_top_1352/route/route_partition_clock.txt``::

   round 1 u_part0 -23.5 ps at SS, +7.4 ps at FF
   round 1 u_part1 -36.7 ps at SS, -1.8 ps at FF
   round 1 u_part2 -44.3 ps at SS, +4.2 ps at FF
   round 1 u_part3 -44.8 ps at SS, +3.8 ps at FF
   round 2 u_part0 +16.3 ps at SS, +26.9 ps at FF
   round 2 u_part1 -2.1 ps at SS, +15.2 ps at FF
   round 2 u_part2 -1.5 ps at SS, +26.0 ps at FF
   round 2 u_part3 -1.2 ps at SS, +26.0 ps at FF

Results
-------

Figures are the flow's final timing and flat timing (``make GRADE=1352 flat-timing``) at eight threads, before and after the fix.

============================================ ===================== =====================
Figure                                       Before                After
============================================ ===================== =====================
partitions against the top's mean, SS        -44.8 to -23.5 ps     -2.9 to +15.5 ps
partitions against the top's mean, FF        -1.8 to +7.4 ps       +10.8 to +22.5 ps
flat hold at SS, ``func`` and ``shift``      -1.8 ps               +21.3 ps
flat hold at FF                              +8.1 ps               +8.1 ps
flat setup at SS, edge-triggered             +6.7 ps               +4.4 ps
largest lockup latch borrow, flat SS         48.2 ps               89.4 ps
``win_wrap`` into ``u_part0``, flat SS setup +8.1 ps               +9.2 ps
top's own hold at SS, setup at SS            +20.3 ps, 0 (latch)   +21.1 ps, 0 (latch)
top's own edge-triggered setup at SS         +5.1 ps               +6.0 ps
============================================ ===================== =====================

The worst edge-triggered path in flat timing stays ``op_data[53]`` into ``u_op_decode.word[53]``, an input port whose budget now counts from a reference 1.5 ps later. The largest borrow is ``scan_lockup_3_7``, the scan link from ``u_part2`` into ``u_part3``, whose launch moved later with ``u_part2``; the path on from the latch keeps +29.4 ps at SS in the top's timing.

Sign-off in the working build
-----------------------------

The grade's top was then signed off in the working build, whose partition is release 3.1's byte for byte. A whole run with ``--record`` renewed the top's record row and gave ``SIGNOFF PASS``; a second whole run under ``--release`` gave ``SIGNOFF PASS pvpu_top_1352: 30 passed``. A rebuild of the route stage after its script was tidied gave the same final DEF byte for byte (``980e195c...``), which ``doc/abstract/release_3.2_defs.sha256`` now holds. The hand-off's views' check reads ``clk`` tree paths of 278.4 to 378.9 ps at SS, 200.1 to 278.2 ps at TT and 151.5 to 223.0 ps at FF in the top's models, at a 20 ps input edge. The grade's own checks and planted faults (``checks checks-top ir-split flat-timing flat-timing-check power-report power-whole hold-gap``, then the negatives) and its hand-off with the views' check and its planted fault all passed.

============================================ ==============================
Sign-off figure (``--release`` run)          Release 3.2
============================================ ==============================
setup at SS, hold at SS, hold at FF          0 (latch), +19.0 ps, +7.0 ps
clock skew, port-register skew at SS         65.4 ps, 15.9 ps
clock slew                                   55.7 ps
static drop, worst rail                      0.89%
power over the FIR window, cluster           104.02 mW (goal 110.65 mW)
power over the whole run, cluster            59.82 mW
hold gap, flow against sign-off, 50 at FF    -0.2 to 4.3 ps (mean 0.8 ps)
============================================ ==============================

What failed or went unchecked
-----------------------------

* The first version measured the partitions before timing had taken the extraction, so it read the global routes' estimate and gave ``u_part1`` two buffers. That layout passed flat timing with +0.5 ps of edge-triggered setup at ``op_data[53]`` and partitions from -2.1 to +28.8 ps at SS. The extraction is now written and read back before each measure.
* ``u_part0`` ends 15.5 ps after the top's mean at SS, since a buffer is the smallest step taken. Delay cells or a smaller buffer were not tried.
* The partitions now arrive 11 to 23 ps after the top's mean at FF, where release 3.1's arrived 8 to 21 ps after it.
