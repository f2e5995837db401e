top-cts-1: first clock tree of the top
======================================

The tree was built from ``clk`` at the inner corner on the placed top, with the partitions' trial views, at SS and FF together. The trial views come from the placed partition, which has no tree yet, so their ``clk`` pin carried the 595 fF of every register in the partition and no insertion delay. For this run only, a copy of those views with a 2 fF clock pin stood in for them. Insertion delays of zero leave the partitions' pins balanced with the top's registers.

Three faults showed in the first tries:

* Four leaf nets reached 1,650 ps of slew at the partition pins, with the unedited trial views. The copy above cured that until the final views came.
* Setup missed by 38.7 ps on ``scan_en`` into the far strip. The flow's constraints leave ``scan_en`` free, so that its buffer tree is built and shift paths get hold repair, and timed it at the core period behind the 40% input delay of a shift port. It changes only at the 10 ns test clock and is constant in both sign-off modes, so the flow's constraints now time it from the port with no outside delay.
* The coefficient macros, hung straight on the nearest leaf net, were clocked 40 to 68 ps after the registers' mean. Each now takes a copy of the leaf's buffer beside its clock pin, on the leaf's own parent net.

Placement had put about 1,100 repeaters of the buses to the east strips into each of the two channel mouths by the inner corner, where the buses bend, which a global route then showed as the tightest places on the die (138% of what detailed routing fills). Partial blockages of 20% over the channel mouths during placement spread them along the strips: 197 and 56 repeaters were left there.

======================================= ============= =============
Figure (top-cts-1, trial views)         First try     After fixes
======================================= ============= =============
setup, SS, flow constraints             -38.7 ps      +59.4 ps
hold, SS / FF                           +13.3 / +5.5  +26.1 / +6.2
top registers' arrival, SS              244 to 275    mean 253.0
partition pins from the register mean   -7 to +14 ps  (zero insertion)
coefficient macros from the mean        +40, +68 ps   +23, +37 ps
repeaters in the two corner mouths      1,102 / 1,168 197 / 56
======================================= ============= =============

The tree's own skew limit of 20 ps was not kept: the tree builder keeps back about 40 ps for routing and reported 42 ps among the registers.
