top-setup-zero: what the top's 0.0 ps of setup is
=================================================

The top's worst setup slack at SS has read exactly 0.0 ps in every run since top-final-3 (top-signoff-4, flat-timing-4, eco-top-signoff-3), while TT reads +62.6 ps. The path report of top-signoff-4 (``build/signoff/pvpu_top/timing/func/SS/setup.rpt``, group ``clk``) shows that the zero is time borrowing at the scan lockup latches, not a path that a repair stopped at zero::

   Startpoint: u_part2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_lockup_3_4 (negative level-sensitive latch clocked by clk)
                       0.0488    0.0068    0.1292 ^ u_part2/clk (pvpu_part)
        1   24.7345    0.2131    0.4183    0.5475 ^ u_part2/scan_out[4] (pvpu_part)
        1   36.1967    0.1312    0.0707    0.6182 v rebuffer13557/Y (INVx6_ASAP7_75t_L)
        1   14.8966    0.1101    0.1167    0.7348 ^ rebuffer13558/Y (INVx3_ASAP7_75t_L)
                       0.1126    0.0095    0.7444 ^ scan_lockup_3_4/D (DLLx1_ASAP7_75t_L)
                                           0.7444   data arrival time
                                 0.4069    0.4069   clock clk (fall edge)
                                 ...
                                 0.0670    0.7444   time borrowed from endpoint
                                           0.7444   data required time
                                           0.0000   slack (MET)
   max time borrow                         0.3810
   actual time borrow                      0.0670

The lockup latch at the entry of chain 4 of ``u_part3`` is transparent while ``clk`` is low, so a path that arrives after the falling edge borrows from the latch's open phase, and the borrowed time is charged to the path that starts at the latch. That path, and every other one to an edge-triggered register, macro or partition pin, is timed with the rest. The same report gives, in order of slack:

================================================================================ =========
Path                                                                             Slack
================================================================================ =========
``u_part2/scan_out[4]`` to ``scan_lockup_3_4``, borrowing 67.0 of 381.0 ps       0.0 ps
``u_part2/scan_out[7]`` to ``scan_lockup_3_7``, borrowing 15.2 ps                0.0 ps
``u_part1/scan_out[7]`` to ``scan_lockup_2_7``, no borrow                        +21.1 ps
``u_part2/scan_out[5]`` to ``scan_lockup_3_5``, no borrow                        +27.4 ps
``scan_lockup_1_2`` to ``u_part1/scan_in[2]``, the worst edge-triggered endpoint +43.9 ps
================================================================================ =========

These paths exist in ``func`` only as timing arcs: with ``scan_en`` low the chains carry no data, and in ``shift`` the period is 10 ns. The worst functional path of the top to a register or macro has +43.9 ps or more, so no path sits at zero, and none was given more margin.

Since commit a8983a1 the top's own timing (``flow/top/timing.tcl``) and the flat timing print the worst edge-triggered setup and the latches' largest borrow beside the worst slack. On top-final-6 the top's report reads ``edge_setup 40.8 at u_part1/scan_in[2] latch_setup 0.0 latch_borrow 65.2`` at SS, on the flow's own extraction.
