release-7: releases 2.0 and 3.0, make signoff of both grades from a clean clone
===============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-7`` ran on a fresh clone of commit 6e0f92d beside the locked limits and testbench, with an empty build folder, from 17:00 to 18:24, and ended with ``== every step passed`` and exit 0. Nothing came from an earlier build. ``make signoff`` takes the sign-off flags of each grade apart: the 1228.8 MHz grade ran under ``--release``, and so did the 1351.68 MHz grade, since ``signoff/pending`` is empty.

=============================================== ========= ================================================================
Step                                            Ended     Outcome
=============================================== ========= ================================================================
1228.8 MHz: partition and top to GDS            17:12     built; the final DEFs equal release-5's byte for byte
``signoff/pvpu_part.toml --release``            17:19     SIGNOFF PASS, 29 passed, ``lock`` and ``record`` included
``signoff/pvpu_top.toml --release``             17:34     SIGNOFF PASS, 30 passed
own checks, power report, whole-run power,      17:42     all pass, each planted fault fails as it must
hold gap, planted faults
``make handoff``                                17:42     release 2.0 written; ``MANIFEST`` names it and both levels'
                                                          ``SIGNOFF PASS`` under the release bars
1351.68 MHz: partition and top to GDS           17:57     built; the final DEFs equal those of r30-part-signoff-1 and
                                                          r30-top-signoff-1
``signoff/pvpu_part_1352.toml --release``       18:04     SIGNOFF PASS, 29 passed, ``lock`` and ``record`` included
``signoff/pvpu_top_1352.toml --release``        18:18     SIGNOFF PASS, 30 passed
own checks, power report, whole-run power,      18:24     all pass, each planted fault fails as it must
hold gap, planted faults
``make handoff GRADE=1352``                     18:24     release 3.0 written into ``build/handoff_1352``; the cluster's
                                                          abstract equals release 1.1's
``make abstract-negative``                      18:24     the abstract check fails on a moved pin and a changed size
=============================================== ========= ================================================================

Both grades' configurations ran with ``--release``, which fails on any open item, with their locked power goals and their record check against ``runs/signoff.csv``.

The 1228.8 MHz grade's final DEFs equal release-5's byte for byte (``doc/abstract/release_2.0_defs.sha256``), so its hand-off, release 2.0, was written from this clone. Every figure of that grade equals release-5's, among them the power over the FIR window (21.09 and 97.42 mW), setup and hold (+15.2 and +7.9 ps in the partition, +40.6 and +7.5 ps at the top, +20.0 and +8.1 ps flat) and the hold gap (-0.1 to +2.4 ps over the top's 50 worst FF endpoints).

The bench was given ``+period_ns=0.7398`` in the 1351.68 MHz grade's runs and printed ``SIGNOFF clock clk 0.740000`` (and 0.814000 for the 1228.8 MHz grade, as in release-5), since its time step of 1 ps rounds each half period to 370 ps. Its FIR window runs from 9,904 to 12,771 ns, 3,875 cycles, against release 2.0's 3,876 cycles in 3,154 ns.

=========================== ================ ================ ================ ================
Figure                      Partition 2.0    Partition 3.0    Top 2.0          Top 3.0
=========================== ================ ================ ================ ================
clock period                813.8 ps         739.8 ps         813.8 ps         739.8 ps
power over the FIR          21.09 mW         22.84 mW         97.42 mW         105.71 mW
goal                        43.45 mW         23.84 mW         188.88 mW        110.65 mW
energy a cycle outside the  10.65 pJ         10.98 pJ         51.29 pJ         52.76 pJ
fixed macro figures
power over the whole run    12.31 mW         12.71 mW         58.67 mW         61.12 mW
setup at SS                 +15.2 ps         +26.4 ps         +40.6 ps         0.0 ps (latch
                                                                               borrow), +32.4
                                                                               edge-triggered
hold at FF                  +7.9 ps          +1.9 ps          +7.5 ps          +8.1 ps
static drop VDD, VSS        0.127, 0.123%    0.213, 0.232%    0.581, 0.855%    0.695, 0.988%
SLVT share of cells         0%               4.2%             0%               6.6%
leakage at TT, cells        11.6 uW          26.3 uW          9.7 uW           32.3 uW
cell area                   3,447.3 um2      3,461.3 um2      3,676.4 um2      3,682.2 um2
hold buffers                1,372            1,187            1,259            2,257
clock skew, insertion at SS 32.0, 187 ps     27.8, 205 ps     23.9, 287 ps     29.5, 308 ps
wire length                 123,302 um       124,152 um       375,448 um       380,809 um
spares                      476 cells        476 cells        272 cells        272 cells
=========================== ================ ================ ================ ================

The SLVT shares here are of logic cells, as ``scripts/release_compare.py`` counts them. Counted over every cell with fill and taps, as the specification's cap is, they are 3.8% in the partition, 3.1% at the top and 3.5% in the cluster (``make stats``). Flat timing of the grade met in ``func`` and ``shift`` at SS and FF: +18.6 ps of edge-triggered setup at SS, a lockup latch borrow of 22.6 ps, and +8.9 ps of hold at FF.

The comparison of the 1351.68 MHz grade with release 2.0, item by item (``scripts/release_compare.py --grades`` on this run's reports of both grades), is ``release-7-compare.rst``.

The project's own checks of the 1351.68 MHz grade, at its period: four-state reset of the top and the partition; latency counts (4 and 4 in all partitions); scan shift through the partition's 8 chains and the top's 9; Vt share and utilization (the partition's start 53.7%, placed 55.2%); the top's floorplan; the drop across the levels; flat timing and its check with the period cut by 14%, which fails as it must; the power tables by unit and the power-density picture; the whole-run power; and the hold gap (the flow reads -0.8 to +4.2 ps more hold than sign-off at the top's 50 worst FF endpoints). The abstract check passes on the cluster.

release-6, the run before, ran the same way on commit ef229ee from 16:00. All four levels ended in ``SIGNOFF PASS`` under the release bars there too, but the project's own checks of both grades stopped at once: their prerequisites named the top's build folder before the make file that sets it was read, so ``build/checks/top_scan/pvpu_top.v`` asked for ``/place/pvpu_top.odb``. Commit 6e0f92d sets the folder ahead of the checks, and release-7 ran from it.

Not run: the DRC deck on the windows that sign-off does not draw, the formal proof of the surviving mutant (``make mutant-proof``, outside ``make signoff``), and rebuilds of releases 1.0 and 1.1 from their commits.
