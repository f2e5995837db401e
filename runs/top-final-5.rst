top-final-5: test_mode left free in the flow, not adopted
=========================================================

To give ``test_mode`` a buffer tree (top-signoff-2 found 466 ps of slew at two partitions' pins), the flow's own constraints left it free, with a zero input delay at the core period as ``scan_en`` has, and the top was rebuilt from synthesis in a scratch checkout. Routing closed in its first call, but the new clock tree was worse than top-final-4's:

=============================== ================ ================
Figure                          top-final-4      top-final-5
=============================== ================ ================
clock slew at TT, worst         52.5 ps          61.2 ps
top registers' spread at SS     78 ps            108.5 ps
setup func TT, top              +23.0 ps         +60.0 ps
hold func FF, top               +6.7 ps          +6.1 ps
=============================== ================ ================

The tree builder's result moved again with a small change of the netlist, as between top-final-2 and top-final-3, and the leaf slew aim of 60 ps at SS did not hold at the east strips (74.5 ps at SS). The change was not adopted and the project stays at top-final-4. A tree whose east-strip branch is held by its own slew and skew bounds comes before the next attempt at ``test_mode``.
