r22-build-1: new layouts of the three tops with the APB side's fixes at reset
==============================================================================

The fixes of design review cases H1 and H2 change the top's APB side, so releases 2.2, 3.2 and 4.2 are new layouts of the three tops, built by the flow at eight threads around the unchanged partitions. Both partitions rebuilt from an empty build folder equal releases 2.0 and 3.1 byte for byte. The top's synthesized netlist has 125 ``pclk`` flip-flops against 124. Every figure below is the flow's own final timing (``build/pvpu_top*/final/timing.txt``) unless a sign-off run is named. For a baseline, the L's tops of releases 2.0 and 3.1 were rebuilt at commit 354ebc1 in a folder of their own.

The first builds
----------------

The rectangle passed at once: setup +48.6 ps at SS, hold +8.7 ps at FF, 47.5 ps of clock slew at TT. The L at 1228.8 MHz met setup (+39.2 ps) but stopped on the flow's clock-slew limit: 64.5 ps at TT at ``u_coef_store.u_bank1.u_ram/clk``, over the 60 ps that sign-off holds ASAP7 to. Legalization had moved that macro's clock gate 35 um from the pin, and the macro's 25 fF then sat at the end of 35 um of wire. Release 2.0's own rebuild read 58.4 ps at the same pin, so the margin was small there too. Since commit e531a10 each gate takes the last free sites of the pin's row and is held firm.

With the gates beside their macros, the clock slew at TT fell to 47.7 ps, but the L's layout moved elsewhere. A lockup latch before ``u_part2`` borrowed 20.1 ps, the edge-triggered setup was +0.7 ps at ``op_data[53]``, and the flow read +0.7 ps of hold at FF. Sign-off's own timing of that layout (``--only slack,electrical,clocks``) failed on hold at FF (-0.8 ps at ``smp_data[117]``, 3 endpoints) and on slew (323.8 ps at ``hold14572/A``, limit 320 ps).

Hold at the sample ports
------------------------

The routed repair reported 8.133 ps of hold at FF in every round, and the final views 0.7 ps. A trial stage after routing, on the full extraction, saw 0.9 ps and 92 endpoints short of the 8 ps margin, and inserted 923 hold buffers. It was stopped before its routing ended and is not in the flow. A second trial priced every net exactly in the routed repair and gave a byte-identical database, so the quick pricing was not the cause. The cause is the port budgets' reference. The constraints of the route stage were read on the placement's estimate, so the sample ports' minimum delays counted from the mean register arrival of that estimate, and the final views count from the routed one. The route stage now reads the constraints again on the routed wires before its repair, as the threshold recovery of the 1351.68 MHz grade already did.

========================================= ================ ================ ================
L at 1228.8 MHz, flow's final timing      release 2.0      first build      route constraints
                                          (rebuilt)                         read on the wires
========================================= ================ ================ ================
setup at SS, edge-triggered               +37.7 ps         +39.2 ps         +8.3 ps
lockup latch borrow at SS                 none             none             20.0 ps
hold at FF                                +8.0 ps          +0.5 ps          +7.9 ps
clock slew at TT                          58.4 ps          64.5 ps          47.7 ps
========================================= ================ ================ ================

Sign-off's timing of the last layout (``--only slack,electrical,clocks``) passed every item: setup 0 at SS, the latch's borrow, hold +6.4 ps at FF, 45.7 ps of clock slew, and no pin over a limit.

The 1351.68 MHz grade
---------------------

The grade's top stopped on clock slew at TT: 61.2 ps on the 14 registers of ``clknet_leaf_126_clk`` in the east strip, 76.9 ps at SS. Release 3.1's rebuild read 59.5 ps at TT in the same strip. A tree repair on the routed wires lost 35.7 ps of setup and was undone by the tool. The route stage now gives a leaf buffer whose registers see more than 70 ps at SS its SLVT twin of the same footprint, before and after the routed repair, which the grade may use. A first version checked only rising edges before the repair and took another leaf.

What was not done
-----------------

The lockup latch borrow in the L at 1228.8 MHz was not removed. Release 2.0 had none. Sign-off accepts it, since the path is a scan link timed in ``func`` and the latch may borrow 390.8 ps. The 1351.68 MHz grade's mechanism that moves a latch to an earlier clock (r31-lockup-1) was not tried at 1228.8 MHz.
