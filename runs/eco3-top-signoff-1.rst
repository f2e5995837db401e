eco3-top-signoff-1: the top reassembled on release 1.1's partition
==================================================================

``make eco3-top`` merged the signed-off top (top-final-6) with release 1.1's partition (eco3-part-1), copied the top's DEF, netlist and parasitics unchanged beside it, and wrote the copy of the partition's abstract with its supply pins at the landings. ``signoff run signoff/pvpu_top_eco3.toml -j 8 --record`` took about 15 minutes::

   PASS  levels       1 of 1 items passed
   PASS  ir           2 of 2 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 714 s
   SIGNOFF PASS pvpu_top_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of eco2-top-signoff-1 where the partition does not enter: setup 0.0 ps at SS, which is the lockup latches' borrow (top-setup-zero), hold +2.4 ps at FF at the scan link of top-hold-1, drop 0.62% on VDD and 1.02% on VSS, port skew 20.3 ps at SS and clock slew 42.0 ps at TT. The workload's power is 175.78 mW. The configuration has no ``[frozen]`` table, since the top's DEF is byte-identical to the signed-off one and sign-off refuses such a start. The partition's configuration holds the frozen comparison (eco3-part-signoff-1), and the ``levels`` check reads that run's verdict.

The bench of the top runs the cases of release 1.1 on the RTL of both patches, so the new blocks of the mixed-scale and lane-mask cases pass through all four partitions.

The mutant draw left the two survivors that top-mutants-1 found to change no port: the inverted clock at one scaler's clock gate and ``finish`` ignoring ``hold`` in the core-side handshake.

Not run: the DRC deck on the windows that sign-off does not draw.
