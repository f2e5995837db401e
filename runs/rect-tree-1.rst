rect-tree-1: clock tree and lockup latches of the rectangular derivative
=========================================================================

The rectangle's tree is built by the L's clock tree stage unchanged (``flow/top/cts.tcl``): the tree builder from the ``clk`` pin, the four partitions' ``clk`` pins as sinks at their SS view's insertion (176.8 ps), the coefficient macros behind their clock gates hung on a register leaf next to them, the tree evened out to 20 ps, and setup and hold repaired at SS and FF together. The routing stage evens the tree out again on the global routes and repairs hold on the extracted routes. Only the entry moved: ``clk`` stands on the north edge at x = 143.77 um, above the hub and 8.3 um west of bank 0, where the L's stood at the inner corner (147.55, 143.63 um).

Figures of the layout rect-2, the one that is released, against release 2.0's top (release-11 rebuilt it byte for byte). Insertion, spread and offsets are the flow's final clock reports on its extraction; skew, port skew, latency and slew are sign-off's figures:

=============================================== ================ ================
Figure                                          rect-2           release 2.0
=============================================== ================ ================
mean insertion of the top's registers, SS       299.7 ps         289.2 ps
spread of the top's registers, SS               20.5 ps          23.9 ps
mean insertion, FF                              170.9 ps         160.3 ps
spread, FF                                      14.9 ps          17.3 ps
partitions' registers from the top's mean, SS   +1.3 to +7.2 ps  -4.3 to -3.2 ps
partitions' registers from the top's mean, FF   +12.5 to +14.4   +7.7 to +8.3 ps
coefficient macros from the mean, SS            +22.3, +23.2 ps  +14.4, +20.6 ps
coefficient macros from the mean, FF            +6.7, +7.8 ps    +7.0, +11.0 ps
sign-off clock skew                             22.3 ps          23.9 ps
sign-off port skew (limit 40.7 ps)              11.4 ps          10.8 ps
sign-off clock latency                          301.5 ps         287.4 ps
sign-off clock slew                             41.8 ps          46.1 ps
clock tree cells                                311              295
hold buffers                                    1,128            1,259
repair buffers (``rebuffer``)                   5,625            6,526
=============================================== ================ ================

The trunk from the north pin is about 10 ps longer than the L's from its corner, and the partitions, whose pins all stand 56 um below the pin, now arrive later than the top's mean by about as much. The registers' spread is smaller at both corners, and the top has 131 fewer hold buffers. The first floorplan's layout (rect-1) had 2,928 hold buffers and a spread of 24.7 ps at FF, from hub and FIFO registers placed below the band (rect-place-1). A tree of LVT buffers alone on that floorplan took 3,425 and was dropped.

Lockup latches
--------------

Each of the 32 lockup latches is placed by the L's placement stage one micrometre above its partition's scan input and held there from the first legal placement. Without the notch every latch stays within 13.7 um of its pin in rect-2, where release 2.0's stood up to 40.0 um away. Neither layout borrows at any latch. Setup at SS in ``func`` from sign-off's endpoint tables (``scripts/lockup_hops.py``):

=============================================== ================ ================
Figure                                          rect-2           release 2.0
=============================================== ================ ================
worst setup into a latch (half a cycle)         +65.2 ps         +54.0 ps
worst setup from a latch into its partition     +65.1 ps         +40.6 ps
latches at 0 ps, which borrow                   none             none
largest borrow in sign-off's setup report       0.0 ps           0.0 ps
=============================================== ================ ================

The worst hop into a latch is ``scan_lockup_2_7`` (+65.2 ps), and the worst out of a latch ``u_part2/scan_in[3]`` from ``scan_lockup_2_3`` (+65.1 ps). Release 2.0's worst are +54.0 ps into ``scan_lockup_3_3`` and +40.6 ps out of ``scan_lockup_2_5``. The whole table of both layouts is in the release record of 4.0. Sign-off's table gives no borrow amount, so a latch that borrows would show 0 ps there, and the script reads the largest borrow from sign-off's setup report beside it. On release 3.1's table it finds the two latches at 0 and the 30.0 ps borrow of r31-lockup-1, and it stops on a table that lacks a latch.

What failed or went unchecked
-----------------------------

* The partitions arrive 12.5 to 14.4 ps after the top's mean at FF, 5 to 6 ps later than in release 2.0. The flow's hold repair covers it, and the hold buffers are fewer than release 2.0's. No attempt was made to pull the partitions earlier.
* Sign-off's skew figure and the flow's spread measure different sets of pins (sign-off's counts the latches too, r31-skew-read-1), so the table shows both.
