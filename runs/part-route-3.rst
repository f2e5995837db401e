part-route-3: macros clocked early (not adopted)
================================================

The register-file macros need 50 ps of hold on every input at every corner (their timing
view), and their inputs are fed from registers beside them, so most hold buffers of the
partition stand in the pin channels. Run ``part-route-3`` drove each macro's clock
buffer from the level of the tree that puts its clock pin about 40 ps before the registers'
mean arrival at SS (-34.8 to -42.4 ps), in place of the balanced aim of 0.

================================ ======================== ==========================
Figure                           ``part-route-2``         ``part-route-3``
================================ ======================== ==========================
macro clock aim (ps)             0                        -40
hold buffers, clock tree stage   899                      693
hold buffers, routing stage      316                      254
setup slack after repair (ps)    8.2                      13.8
hold slack after repair (ps)     6.0                      7.1
================================ ======================== ==========================

Both are global-route estimates at the routing stage, worst over SS and FF. The router's
markers did not fall (10 against 6), since they came from routing on M1 (the record
``part-route-2``).

The balanced clock was kept. The window link's budget counts the macro's clock-to-output from
the registers' mean arrival, and the specification's floorplan chapter states that the macro's
clock pin is balanced with the registers. An early macro clock would give the link margin and
save about a fifth of the hold buffers, and is left as an option, to be written into the
specification first.
