release-2: make signoff from a clean clone, with the release bars
=================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit c3f73bf with an empty build folder, from 03:05.

========================================== ======================================================================
Step                                       Outcome
========================================== ======================================================================
partition and top to GDS                   built in 23 minutes, with the top's abstract for the drop analysis
                                           this time; the clone stayed unchanged
``signoff/pvpu_part.toml --release``       SIGNOFF PASS, record check included (03:34)
``signoff/pvpu_top.toml --release``        SIGNOFF PASS, record check included (03:51)
``make eco2 eco2-top``                     the ECO partition built with the same counts and flow timing as
                                           eco2-part-1, then stopped: its equivalence check found no synthesis
                                           of the patched copy (``build/eco/synth``)
``signoff/pvpu_part_eco2.toml --release``  FAIL on gatesim, size, equiv and record, for the same missing file
``signoff/pvpu_top_eco2.toml --release``   FAIL, the top's copy of the ECO partition's abstract was not built
own checks                                 stopped in the top's scan shift, with the run
========================================== ======================================================================

``make eco2`` took the patched copy's synthesis from the first ECO's folder without building it. Earlier builds had it from ``make eco``. Commit fc849b9 makes ``eco2`` build ``eco-synth`` and makes the equivalence stamp depend on it. In the same clone, ``make eco2 eco2-top``, the own checks, the negative checks and ``make handoff`` then ran to their ends and passed (42 s, 3.2 minutes, 30 s and 29 s on 4 threads), so release-3 started from a fresh clone of fc849b9.
