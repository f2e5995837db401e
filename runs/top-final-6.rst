top-final-6: new supply mesh, test_mode buffered, clock tree evened out on global routes
=========================================================================================

The top was rebuilt from its power grid with three fixes from top-signoff-2, each found by reading its report:

- The M8 to M5 via stacks keep eight rows of cuts, so their M6 pads are 0.60 um tall (M6.W.2 allows 0.64 um) and the V6 and V7 arrays match (V7.M7.EN.1). M8 and M9 straps stand every 5.4 um for each rail, and each bump feeds its straps along the whole pad. The top's sign-off now reads the partition's abstract with supply pins at the landings (see the floorplan's "Top grid" section).
- ``test_mode`` is freed from case analysis for the port buffering and the design repairs only. Before, repair saw it as a constant and left its 211 um net to ``u_part2`` and ``u_part3`` unbuffered.
- On the first global routes the clock tree's skew read 108.5 ps, where the tree builder had estimated 31 ps. The route stage now evens out the tree on those routes before its repairs, and one round brought it to 64.3 ps.

Placement met timing at the slow corner with +43.0 ps on ideal clocks. Global routing ended with 7 tracks of overflow on 3 gcell edges, and detailed routing closed in its first call after 17 minutes. The M6 tracks freed by the smaller pads had no visible effect on congestion at the channel mouths.

=============================== ================ ================
Figure                          top-final-4      top-final-6
=============================== ================ ================
top registers' spread, SS       78 ps            58.2 ps
partitions' means, SS           +1.0 to +10.5    -16.1 to -2.2 ps
setup func SS, top              0.0 ps           0.0 ps
setup func TT, top              +23.0 ps         +62.6 ps
hold func FF, top               +6.7 ps          +5.2 ps
clock slew, worst at SS         n/a              57.6 ps
router violations               0 (first call)   0 (first call)
=============================== ================ ================

The run went through ``make top-final top-gds THREADS=8`` in the project's own build folder. A second rebuild with the tree evened out on global routes already in the clock-tree stage was started in a scratch checkout and stopped after top-signoff-3 passed the port skew, so it is not recorded.
