top-final-4: the top with port buffers and a slew bound on the clock leaves
===========================================================================

Two fixes from top-signoff-1 went into this run, which started again from the top's placement: ``buffer_ports`` in placement, and a leaf slew aim of 60 ps at SS for the tree builder and its repair (``-max_sink_slew 60``, ``-max_slew 60``). The detailed router closed in its first call.

=============================== ================ ================
Figure                          top-final-3      top-final-4
=============================== ================ ================
clock slew at TT, worst         62.8 ps          52.5 ps
partitions' means, SS           +3 to +25 ps     +1.0 to +10.5 ps
setup func SS, top              0.0 ps           0.0 ps
setup func TT, top              0.0 ps           +23.0 ps
hold func FF, top               +8.0 ps          +6.7 ps
router violations               0 (third call)   0 (first call)
=============================== ================ ================

Flat timing of both levels (flat-timing-3) passes in both modes::

   func SS:  overall setup 0.0 tns 0.0 hold 18.9 hold_tns 0.0
   func FF:  overall setup 90.3 tns 0.0 hold 6.7 hold_tns 0.0
   shift SS: overall setup 200.3 tns 0.0 hold 18.9 hold_tns 0.0
   shift FF: overall setup 487.7 tns 0.0 hold 6.7 hold_tns 0.0
   window hop u_part0 to u_part1 setup   237.0 hold   168.2
   window hop u_part1 to u_part2 setup   237.9 hold   155.4
   window hop u_part2 to u_part3 setup   238.4 hold   165.7
   u_part3 into win_wrap        setup   273.3 hold   117.4
   win_wrap into u_part0        setup    35.1 hold   298.3

The run was made in a scratch checkout with the same scripts and its stages copied into the build folder; a make in the project then redid no stage of the top. The top's registers still spread over 78 ps at SS, so the port-register skew is the figure to watch in the next sign-off.
