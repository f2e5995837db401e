top-route-1: routing the top to zero violations
===============================================

Four routes on the partitions' trial views led to the first clean one. Each started from the clock tree of the same flow.

Global route overflowed first (73 gcell edges, most on M6) along two columns just inside the west edges of ``u_part2`` and ``u_part3``. The congestion report gave those gcells no M6 capacity at all. The top's M5 to M8 via stacks on the partitions' straps each carry an M6 pad as tall as the 1.6 um M8 strap, and with M8 at a 5.4 um pitch for each rail the pads closed 57% of the M6 tracks over the partitions, right where the buses to the east strips cross into them. M8 now runs at 10.8 um for each rail (28% closed). The landings on the partitions' straps are then 10.8 um apart, within the 16.8 um that the partition's drop budget allows. A rough estimate of the top's drop with 40 mW in each partition rose from 41.0 to 42.9 mV at the worst node, which is for sign-off's drop analysis to judge.

Detailed routing then stalled at 10,373 violations, nearly all at the partitions' north edges (y = 127.4 um). The trial abstract of that time left M4 and M5 open in the top 2 um of the partition, where the router threaded wires between the pins. The next abstract closes both layers over the whole partition, and the same route fell to 341.

Of those, 136 lay between the notch and the pins on its edges: the router takes the notch as an obstruction, so a pin that touches its edge is a violation. The notch pins now stand two tracks back from the notch edges. The rest were at the inner corner, where the strip meets the hub, and a second pass of the router cleared them. The route stage now repeats detailed routing, up to three calls, while violations remain.

========================= ================== ================== =========== ========
Run (trial views)         Global overflow    Router violations  Setup SS    Hold FF
========================= ================== ================== =========== ========
M8 at 5.4 um              73 edges (failed)  not reached
M8 at 10.8 um             0                  10,373             
closed abstract           0                  341                
pins off the notch        0                  0                  +33.3 ps    +8.6 ps
========================= ================== ================== =========== ========

Timing in the table is on global-route estimates with the flow's constraints. Detailed routing took 12.6 minutes on 4 threads. The tightest global-route area stayed at the channel mouth east of ``u_part2`` (120% of what detailed routing fills).
