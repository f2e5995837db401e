top-final-1: first timing on extracted parasitics
=================================================

The first clean route (top-route-1, trial views) was filled, extracted and timed one mode and one corner a session, with the sign-off constraints of each mode.

The functional mode missed setup at SS by 18.0 ps on ``op_data[35]``. Its net from the pin on the notch's south edge to the first buffer, 8 um away, had been routed over 180 um through the channel east of ``u_part1``, because the strip below the inner corner was full, and it loaded the port's driver with 27 fF. The up-path from ``u_strip2`` into the final reduction missed by 3.0 ps. Neither had been repaired on extracted parasitics: the last repair ran on global-route estimates, which saw +33 ps. The route stage now repairs on extracted parasitics after the clean route (rerouting each round) and checks the route again.

The shift mode missed setup by 3,795 ps and hold by 12.2 ps, all on the reset ports. In shift the constraints gave ``rst_n`` and ``presetn`` a 4 ns input delay of their own clock, but each also feeds the other clock's synchronizer, a crossing bounded by one core period from the port. Both resets stay released during shift and ``test_mode`` bypasses their synchronizers, so the shift constraints now hold both ports at 1.

The clock slew at the typical corner was 48.8 ps at most (at the clock pin of coefficient bank 1), against the limit of 60 ps.

=========== ============ ========== ========= ======== ==========
Mode        Corner       Setup (ps) TNS (ps)  Hold     Clock slew
=========== ============ ========== ========= ======== ==========
func        SS           -18.0      -21.1     +21.8    77.2
func        FF           +166.4     0         +6.1     34.9
func        TT           +103.9     0         +13.1    48.8
shift       SS           -3795.0    -7307.5   -12.2    77.2
shift       FF           -3508.9    -6862.5   -11.0    34.9
=========== ============ ========== ========= ======== ==========

A trial flat timing of this layout against the partition's final netlist showed the partitions' registers 194 to 234 ps after the top's, since the trial views carried no insertion delay. That run is not a result; it showed that the flat script reads, links and reports both levels (7.6 s a corner).
