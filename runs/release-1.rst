release-1: make signoff from a clean clone, first try
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit f6dcdea with an empty build folder (``/var/cache/pvpu-release``), from 01:11. Its steps:

========================================== ======================================================================
Step                                       Outcome
========================================== ======================================================================
partition and top to GDS                   built in 19 minutes; every file of the partition from synthesis to the
                                           final DEF, netlist and views is byte-identical to the build of
                                           part-signoff-6
``signoff/pvpu_part.toml``                 SIGNOFF PASS in 5.5 minutes, with the record check against
                                           ``runs/signoff.csv``
``signoff/pvpu_top.toml``                  ERROR on 21 checks: ``build/pvpu_top/pdn/pvpu_part.lef`` did not exist
``make eco eco-top`` (first ECO)           rebuilt from the checkout alone in 70 minutes; the router closed in its
                                           eighth call of the droute stage
``signoff/pvpu_part_eco.toml``             SIGNOFF PASS, with the record check
``signoff/pvpu_top_eco.toml``              stopped after 7 minutes, with the run, to free the machine for release-2
========================================== ======================================================================

The top's abstract for the drop analysis, ``build/pvpu_top/pdn/pvpu_part.lef``, is a prerequisite of ``top-final``, but its variable was set in ``flow/top.mk`` after that rule, so make saw an empty name. Earlier builds had the file from a direct call. Commit 560c80c sets the name first.

The run shows that the first ECO, whose repair stage had been kept by touching its output (eco-part-2), rebuilds from the checkout and passes its partition sign-off with figures within 2% of eco-part-signoff-1. The second ECO became the released one before this run ended, so release-2 repeats ``make signoff`` on it.
