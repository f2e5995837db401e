part-cts-1: register-file macros on the register tree
======================================================

Run ``part-cts-1`` built the tree with the four register-file macros taken off the clock
net, as the clock tree script does, and then joined each macro's ``rclk`` and ``wclk`` to the
leaf net of its nearest registers. The tree itself was good (222.5 to 227.9 ps of insertion at
SS, 5.3 ps of skew, 23.5 ps of clock slew at the registers), but the two macro clock pins load a
leaf with 50 fF, as much as about 80 register clock pins, and that leaf came late:

::

   network latency g_lane[1].u_lane/w0[23]$_DFF_P_/CLK   119.4 (min, FF)
   network latency u_rf.u_rf_b1_h1.u_macro/rclk           267.1 (max, SS)

The macro clock pins sat about 40 ps after the registers' mean arrival at SS (218.2 ps), which
the window link's budget does not allow for, since it counts the macro's clock-to-output from
the mean arrival.

Fix
---

Each macro now gets a buffer of its own (``BUFx12f``) beside its clock pins. Run
``part-cts-2`` drove it from the parent of the nearest leaf, which still left the macro
24 ps late (241.9 ps against 218.0 ps, mid of early and late at SS), because the buffer with its
50 fF load is slower than a register leaf. The script therefore tries each level of the tree
from the nearest leaf up to the root and keeps the one that brings the macro's clock pin
nearest to the registers' mean arrival at SS.

=================== ===================== ===================== =====================
Macro               ``part-cts-1`` (ps)   ``part-cts-2`` (ps)   driven from
=================== ===================== ===================== =====================
``u_rf_b0_h0``      about +40             -6.2                  ``clknet_5_1_0_clk``
``u_rf_b0_h1``      about +40             -6.9                  ``clknet_5_4_0_clk``
``u_rf_b1_h0``      about +40             -3.0                  ``clknet_5_1_0_clk``
``u_rf_b1_h1``      +49 (267.1 late)      -1.8                  ``clknet_5_5_0_clk``
=================== ===================== ===================== =====================

Offsets are from the registers' mean arrival at SS. The first column is read from the latency
report of ``part-cts-1``, the second from the clock tree log of ``part-cts-2``. After
setup and hold repair at SS and FF together, ``part-cts-2`` reported a worst setup slack of
6.0 ps and a worst hold slack of 10.0 ps, with 0 ps TNS.
