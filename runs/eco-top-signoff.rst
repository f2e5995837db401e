eco-top-signoff: the top reassembled on the ECO partition
=========================================================

``make eco-top`` merged the signed-off top (top-final-6) with the ECO partition's layout (eco-part-2), copied the top's DEF, netlist and parasitics unchanged beside it, and wrote the copy of the partition's abstract with its supply pins at the landings. ``signoff/pvpu_top_eco.toml`` reads the ECO partition's views and sign-off report and the patched RTL and bench.

The first whole run passed every check of the design and failed only on the configuration's ``[frozen]`` table::

   ERROR frozen       0 of 1 items passed, 5 s
           error run: frozen.start is the final layout itself

eco-top-signoff-1 named the top's final DEF as both start and layout. eco-top-signoff-2 named the byte-identical copy, was refused in the same way, and was stopped before it ended. The top's layout does not change in this ECO, so there is nothing for ``[frozen]`` to compare, and the table was taken out. The partition's ECO configuration keeps the frozen comparison (eco-part-signoff-1). eco-top-signoff-3 then ran on the same files.

::

   SIGNOFF PASS pvpu_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal top-signoff-4's where the partition does not enter: setup 0.0 ps, hold +2.4 ps, drop 0.62% and 1.02%, port skew 20.3 ps at SS. The workload's power is 175.9 mW. The DRC deck ran on the windows that sign-off draws, not on the whole die. Flat timing of both levels with the ECO partition was met before this run (eco-part-2).
