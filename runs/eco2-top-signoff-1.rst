eco2-top-signoff-1: the top reassembled on the second ECO
=========================================================

``make eco2-top`` merged the signed-off top (top-final-6) with the second ECO's partition (eco2-part-1), copied the top's DEF, netlist and parasitics unchanged beside it, and wrote the copy of the partition's abstract with its supply pins at the landings. ``signoff run signoff/pvpu_top_eco2.toml -j 6 --record`` took 24.7 minutes, while the first ECO's partition sign-off of release-1 ran beside it::

   SIGNOFF PASS pvpu_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of top-signoff-4 and eco-top-signoff-3 where the partition does not enter: setup 0.0 ps at SS, which is the lockup latches' borrow (top-setup-zero), hold +2.4 ps at FF, drop 0.62% on VDD and 1.02% on VSS, port skew 20.3 ps at SS, clock slew 42.0 ps at TT and worst slew 297 ps. The workload's power is 175.75 mW. As for the first ECO, the configuration has no ``[frozen]`` table, since the top's DEF is byte-identical to the signed-off one and sign-off refuses such a start. The partition's ECO configuration holds the frozen comparison (eco2-part-signoff-1).

The mutant draw left the two survivors that top-mutants-1 found to change no port: the inverted clock at one scaler's clock gate and ``finish`` ignoring ``hold`` in the core-side handshake.

Not run: the DRC deck on the windows that sign-off does not draw.
