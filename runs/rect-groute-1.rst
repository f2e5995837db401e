rect-groute-1: global route of the rectangular derivative
==========================================================

The clock tree stage's database of each layout was routed globally in a session of its own (``make top-classes CLASS_STAGE=groute``), on M2 to M7 with clock nets on M5 to M7 as in the routing stage, and timed at SS in ``func`` with propagated clocks on the global routes. This is the state before the routing stage's own repair. Release 2.0's top was routed the same way from its clock tree stage, with the notch closed on every layer.

Congestion
----------

All three converged to no overflow. The rectangle starts with more overflow per gcell edge than the L, since the same buses share a band that is 56 um tall instead of a strip and a quadrant, but fewer edges overflow, and the router reports overflow in three or four rounds after the first routes where the L's takes ten. Usage is the router's final report, in tracks used over tracks offered:

=============================== ============== ============== ==============
Figure                          rect-groute-1  rect-2         release 2.0
=============================== ============== ============== ==============
overflow of the first routes    18,749 tracks  32,111 tracks  23,027 tracks
edges short of tracks at first  3,220          4,671          9,463
rounds reporting overflow       3              4              10
final overflow                  0              0              0
tightest area                   118%           115%           135%
share of the die above 100%     1.1%           1.9%           2.2%
usage M2, M3, M4                10.0, 9.4,     10.1, 9.3,     6.6, 8.4,
                                17.8%          18.1%          12.9%
usage M5, M6, M7                5.8, 8.0,      5.9, 7.8,      6.0, 10.8,
                                3.0%           2.3%           7.9%
total usage                     8.20%          8.04%          8.81%
=============================== ============== ============== ==============

The tightest area of the rectangle lies at the west end of strip 2, by the mouth of the channel between ``u_part1`` and ``u_part2`` (150.5, 132.2 to 152.8, 134.5 um in rect-2), just below bank 0, and that of the L at the channel mouth by the inner corner (148.2, 141.4 um). M4 carries most of the rectangle's band, as the strips do in the L. The rectangle uses M6 and M7 less than the L (7.8% and 2.3% against 10.8% and 7.9%), whose buses to the east strips run over ``u_part2`` and ``u_part3`` from the inner corner. The router of the flow draws no congestion map, and OpenROAD's heat map of its own global route of the same placement came out empty when drawn offscreen, so this record gives the router's figures and no picture.

Timing at global route
----------------------

========================== ============== ============== ==============
Class (worst path, ps)     rect-groute-1  rect-2         release 2.0
========================== ============== ============== ==============
final reduction            76.6           -13.2          -14.6
partition, other           31.5           -7.3           -94.9
other (lockup latches)     16.7           40.2           0.0
top ports                  19.0           65.0           -22.8
FIFOs                      24.8           40.0           -30.1
strips                     33.5           16.1           75.2
sequencer and decode       102.0          67.0           77.5
APB and handshake          137.2          155.0          59.5
coefficient store          214.5          214.1          166.6
strips into the partitions 268.4          194.8          114.3
========================== ============== ============== ==============

Release 2.0's worst path at this stage is the 285 um return from ``win_wrap`` to ``u_part0``, which the routing stage's repair then buffers. The rectangle keeps that path, and it reads better here (its worst in "partition, other" in rect-2 is a lockup latch's hop into ``u_part1``, -7.3 ps, and the wrap path lies above it). The two misses of rect-2, the final reduction's sum from strip 3 (-13.2 ps) and a lockup hop (-7.3 ps), were repaired by the routing stage, whose layout met setup at SS by +62.8 ps on its extraction and +65.1 ps at sign-off. The hub's path to the farthest strip ("strips") has 16.1 ps here, against 75.2 ps in release 2.0.

What changed next
-----------------

Nothing for routing. The first layout (rect-1) and the second (rect-2, with the lower band's blockages of rect-place-1) were both routed on by the detailed router with no violation in its first call. A smaller outline was tried from here (rect-compact-1).

What failed or went unchecked
-----------------------------

* No congestion map was drawn, as said above.
* These global routes come from a session of their own on the clock tree stage's database. The routing stage's global route, after which it repairs, is the same call on the same database, but its results were not compared line by line with these.
