release-5: release 2.0, make signoff from a clean clone
=======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release RELEASE_RUN=release-5`` ran on a fresh clone of commit e3cd241 beside the locked limits and testbench, with an empty build folder, from 12:46 to 13:21, and ended with ``== every step passed`` and exit 0. Nothing came from an earlier build.

=============================================== ========= ================================================================
Step                                            Ended     Outcome
=============================================== ========= ================================================================
partition and top to GDS, partition views       12:53     built; the final DEF and netlist of both levels byte-identical
                                                          to those signed off in r20-part-signoff-1 and r20-top-signoff-2
``signoff/pvpu_part.toml --release``            12:59     SIGNOFF PASS, 29 passed, ``lock`` and ``record`` included
``signoff/pvpu_top.toml --release``             13:13     SIGNOFF PASS, 30 passed, ``lock`` and ``record`` included
own checks, power report, whole-run power,      13:20     all pass, see below
hold gap
own checks on planted faults                    13:20     each fails as it must
``make handoff``                                13:21     written; the views' check passes; ``MANIFEST`` names release 2.0;
                                                          the cluster's abstract equals release 1.1's
=============================================== ========= ================================================================

Both configurations ran with ``--release``, which fails on any open item, with their power goals (43.45 and 188.88 mW over the FIR window) and with their record check against ``runs/signoff.csv``, which held every figure within 2%. ``signoff/pending`` is empty.

The comparison with release 1.1, level by level, is ``release-5-compare.rst`` (``scripts/release_compare.py`` on this run's reports and on base11-power-1 and release-4). Its main rows:

=========================== ================ ================ ================ ================
Figure                      Partition 1.1    Partition 2.0    Top 1.1          Top 2.0
=========================== ================ ================ ================ ================
power over the FIR          48.28 mW         21.09 mW         209.87 mW        97.42 mW
power over the whole run    40.01 mW         12.31 mW         175.78 mW        58.67 mW
setup at SS                 +14.5 ps         +15.2 ps         0.0 ps (latch    +40.6 ps
                                                              borrow)
hold at FF                  +10.0 ps         +7.9 ps          +2.4 ps          +7.5 ps
static drop VDD, VSS        0.357, 0.397%    0.127, 0.123%    0.788, 1.083%    0.581, 0.855%
cell area                   3,474.6 um2      3,447.3 um2      3,529.2 um2      3,676.4 um2
clock skew, insertion at SS 16.1, 211 ps     32.0, 187 ps     58.4, 321 ps     23.9, 287 ps
spares                      424 cells        476 cells        none             272 cells
=========================== ================ ================ ================ ================

The project's own checks in the same run: four-state reset of the top and the partition; latency counts (4 and 4 in all partitions); scan shift through the partition's 8 chains (3,049 flip-flops) and the top's 9 chains (18,095 flip-flops, each partition chain passed four times); Vt share (0% SLVT at each level and in the cluster) and utilization (the partition 54.9% placed, with its start at 53.4%); the top's floorplan; the drop across the levels (0.708% VDD and 0.978% VSS of 3%); flat timing of both levels in ``func`` and ``shift`` at SS and FF (setup +20.0 ps at SS, hold +8.1 ps at FF, no latch borrowing) and its check on a 700 ps period, which fails as it must; the power tables by unit and the power-density picture; the whole-run power; and the hold gap (the flow reads -0.1 to +2.4 ps more hold than sign-off at its 50 worst FF endpoints). The abstract check passes on the cluster and lists 415 differences on the partition, whose north pins moved; the top was rebuilt on them.

``scripts/compare_cases.py`` compares the case files of release 1.1 (its patched sources) with release 2.0's: in all twelve the commands, which carry the coefficient writes, the samples and the operations are equal, and so are the expected results, since release 1.1 already rounded and saturated as release 2.0 does. Against the frozen RTL's cases of bb2b44b, the workload's stimulus is equal and 5 of its 120 result words differ. The script fails on a copy of the workload with one command word changed.

Not run: the DRC deck on the windows that sign-off does not draw. Releases 1.0 and 1.1 were not rebuilt from their commits in this work.
