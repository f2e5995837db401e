top-final-3: the top rebuilt with the kept reset bypass
=======================================================

The reset synchronizers' bypass became two kept kit cells (an inverter and an AO22), so the top was synthesized, placed, clocked and routed again on the partition's final views, with the scripts of top-final-2.

The detailed router stalled at 104 violations in three calls, all within 3 um of x = 149 um and y = 131 to 141 um: the west end of the strip above ``u_part2``, under the notch's corner, where every bus from the hub to the two east strips turns and the upper operation word has its registers. Each further call went on from the same wires and ended at the same count. From the second call on, the route stage now takes up the wires of the nets that the violations name, so the next call routes them again on their guides. The third call ended with no violation, and none came back after the repair on extracted parasitics::

   route: call 2, 104 router violations
   route: wires of 113 marked nets taken up
   route: call 3, 0 router violations
   route: after repair on extracted parasitics, 0 router violations

The new clock tree is worse than that of top-final-2 at the east strips. The strip registers above ``u_part2`` get a clock slew of 79.2 ps at SS and 62.8 ps at TT, over the 60 ps limit at TT, and the partition pins of ``u_part2`` and ``u_part3`` arrive 22 ps later than those of ``u_part0`` and ``u_part1``:

=============================== ================ ================
Figure                          top-final-2      top-final-3
=============================== ================ ================
clock slew at TT, worst         37.7 ps          62.8 ps (u_strip2)
``u_part2`` pin + own, SS       +4.6 to +8.9     +25.0 ps
register arrival spread, SS     39.9 ps          61.7 ps
router violations               0                0 (third call)
setup func FF, top              +173.1 ps        +59.2 ps
hold func FF, top               +8.1 ps          +8.0 ps
=============================== ================ ================

The cause was not found in this run. The tree builder's result moved with a change of four cells, which points at the east strips' branch being built to the 40 ps bound and then evened out by ``repair_clock_tree`` without a slew target. The next step is to give that branch a slew bound and to read its buffers' fanout and wire length before the route.
