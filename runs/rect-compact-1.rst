rect-compact-1: a smaller rectangle
===================================

The released rectangle's band is 56.16 um: the L's strip of 11.88 um, the coefficient macros of 42 um above it and a row to spare (floorplan chapter, "Rectangular derivative"). This run asked how much smaller the rectangle can be. The macros are 42 um tall and the kit's view allows no turned copy, so the band is at least one macro tall. The west edge must hold the 260 sample and result pins at the L's 0.192 um, 50.3 um of edge with the gap between the two ports. With the macros standing on the strips' level instead of above them, the pins bind: the band becomes 51.84 um, from the first pin 0.5 um above the partitions to 1 um above the last, and the die 295.38 x 181.44 um (53,593.7 um2, 2.3% less).

Bank 0 stood above the mouth of the channel between ``u_part1`` and ``u_part2`` (x = 140.832 um) and bank 1 above the west end of ``u_part2`` (x = 161.568 um), both from y = 131.76 um, and the strip of ``u_part2`` started 1 um east of bank 1 (a fence 43.1 um wide). Everything else was the released flow, built in a folder of its own with 8 threads and signed off with a copy of the derivative's configuration that named that folder and its own bump points (``signoff run`` on the copy, not under ``--release``).

Results
-------

================================ ================== ==================
Figure                           rect-compact-1     rect-2 (released)
================================ ================== ==================
die                              295.38 x 181.44 um 295.38 x 185.76 um
die area                         53,593.7 um2       54,869.8 um2
first global route overflow      22,586 tracks      32,067 tracks
router violations, first call    0                  0
hold buffers                     2,822              1,128
wire length                      308,420 um         275,755 um
setup at SS, hold at FF          +44.2, +7.9 ps     +65.1, +8.1 ps
power over the FIR window        96.81 mW           96.86 mW
sign-off                         all but the record all but the record
================================ ================== ==================

The smaller rectangle signs off as well as the released one, apart from the record that only the released configuration keeps. It costs 1,694 more hold buffers, 12% more wire and 21 ps of setup. The macros stand across the band from 131.76 to 173.76 um and leave 7.7 um of rows above them, so the hub split on both sides: the final reduction centred on x = 174.7 um, east of the macros, and the result FIFO spread from x = 58 to 190 um on both sides, where the released layout keeps it west of 139 um. Its flip-flops' scan links took 1,511 of the pins that hold buffers serve, against 998 in rect-1 and 303 in release 2.0.

A second try fenced the result FIFO west of bank 0 (rect-compact-2). It stopped in placement, because the FIFO's spare blocks found no free site within 10 um of their places inside the fence, and the sample FIFO had moved east of the macros in its first placement. It was not pursued.

The derivative keeps the band of 56.16 um: 1,276 um2 (2.3%) more area for fewer hold buffers than release 2.0, shorter wires and 21 ps more setup at the same power. The limit of 56,000 um2 is met by both.

What failed or went unchecked
-----------------------------

* The smaller rectangle was not given its own floorplan check, hand-off or own checks, and its sign-off ran on a copy of the configuration outside ``signoff/``.
* Its power was not read by unit, and the hold buffers were followed to their pins by a working script that is not part of the flow.
