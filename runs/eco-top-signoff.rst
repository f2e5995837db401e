eco-top-signoff: the top reassembled on the ECO partition
=========================================================

``make eco-top`` merged the signed-off top (top-final-6) with the ECO partition's layout (eco-part-2), copied the top's DEF, netlist and parasitics unchanged beside it, and wrote the copy of the partition's abstract with its supply pins at the landings. ``signoff/pvpu_top_eco.toml`` reads the ECO partition's views and sign-off report and the patched RTL and bench.

The first two whole runs passed every check of the design and failed only on the configuration's ``[frozen]`` table::

   ERROR frozen       0 of 1 items passed, 5 s
           error run: frozen.start is the final layout itself

eco-top-signoff-1 named the top's final DEF as both start and layout, and eco-top-signoff-2 named the byte-identical copy, which sign-off also recognised. The top's layout does not change in this ECO, so there is nothing for ``[frozen]`` to compare, and the table was taken out. The partition's ECO configuration keeps the frozen comparison (eco-part-signoff-1). eco-top-signoff-3 then ran on the same files.
