top-final-2: the top to GDS on the partition's final views
==========================================================

The whole top flow ran again from the floorplan on the partition's final views (LEF, Liberty of each corner, netlist, DEF and GDS, unchanged from the partition's passing sign-off run). The die came out at 295.38 x 282.96 um with the notch at (147.69, 141.48). Three changes from top-final-1 went into this run.

The lockup latch at the entry of ``u_part0`` chain 6 had been placed 190 um away, in the channel east of ``u_part2``, because the incremental placement pulls each latch toward the flip-flop before it. The half cycle from the latch into the partition then missed by 20.5 ps in the functional mode, where the partition's view still times its scan inputs. Each latch now goes back beside its partition's scan input after that placement and is held there.

``op_data[49]``, ``[40]`` and ``[50]`` missed their 450 ps input budget by 2 to 12 ps: their wires from the notch's south edge to the operation register in the hub were routed 174 to 201 um round the channel east of ``u_part1``, because the strip under the inner corner is full of the buses to the east strips. Bits 32 to 57 of the operation register now have a region of their own at the west end of the strip above ``u_part2``, below their pins, and the strip register region of ``u_part2`` starts 8 um further east. The way from that register round the corner to the sequencer has a whole cycle.

The tree is built as top-cts-2 describes. Routing took 10.9 minutes in detailed routing, then one round of repair on extracted parasitics was kept.

=========== ======== ========== ========= ======== ==========
Mode        Corner   Setup (ps) TNS (ps)  Hold     Clock slew
=========== ======== ========== ========= ======== ==========
func        SS       +17.3      0         +29.4    47.9
func        FF       +173.1     0         +8.1     34.1
func        TT       +117.3     0         +16.3    37.7
shift       SS       +177.7     0         +29.4    47.9
shift       FF       +484.9     0         +8.1     34.1
shift       TT       +377.4     0         +16.3    37.7
=========== ======== ========== ========= ======== ==========

Each row is one session with the sign-off constraints of its mode and the extracted parasitics of the routed top (the kit has one set of extraction rules, so SS and FF read the same SPEF). The partitions are timed by their views, so paths inside them are not in this table (see flat-timing-1). No pin broke a slew, capacitance or fanout limit at SS.

================================= =============================================
Figure (top-final-2)              Value
================================= =============================================
global route overflow             0 (tightest area 123%, at the mouth by u_part3)
router violations                 0 after routing, 0 after fill
objects in the notch              0 cells, 0 supply shapes
top registers' arrival, SS        282.3 to 322.2 ps, mean 295.1 (-12.8, +27.1)
top registers' arrival, FF        153.1 to 188.9 ps, mean 163.8
clock slew, TT                    37.7 ps at most
design area                       37,028 um2 (macros included), 44%
hold buffers                      1,012 in the tree stage, 1,248 on global routes
================================= =============================================

Not run here: sign-off itself, the top's drop analysis and equivalence of this netlist. The hold repair placed about 2,300 buffers in all with a 5 ps margin; where they stand and whether a smaller margin serves was not studied.
