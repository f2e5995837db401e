release-3: release 1.0, make signoff from a clean clone
=======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release RELEASE_RUN=release-3`` ran on a fresh clone of commit fc849b9 with an empty build folder (``/var/cache/pvpu-release3``), from 04:02 to 05:14, 4,321 s of wall time, and ended with ``== every step passed`` and exit 0. Nothing came from an earlier build. The clone stayed unchanged: the committed ``signoff/pvpu_part_sources.toml`` was written again, identically, from the top's grid.

=============================================== ========= ================================================================
Step                                            Ended     Outcome
=============================================== ========= ================================================================
partition and top to GDS, partition views       04:19     built; the final DEF and netlist of both levels and the
                                                          partition's views byte-identical to those of part-signoff-6
                                                          and top-final-6
``signoff/pvpu_part.toml --release``            04:28     SIGNOFF PASS, 29 passed
``signoff/pvpu_top.toml --release``             04:45     SIGNOFF PASS, 30 passed
``make eco2 eco2-top``                          04:47     the patched copy synthesized, the ECO built to the same DEF as
                                                          eco2-part-1, byte for byte, and equivalent to the patched RTL
``signoff/pvpu_part_eco2.toml --release``       04:54     SIGNOFF PASS, 30 passed
``signoff/pvpu_top_eco2.toml --release``        05:10     SIGNOFF PASS, 30 passed
own checks                                      05:13     all pass, see below
own checks on planted faults                    05:14     each fails as it must
``make handoff``                                05:14     written; the views' check passes; ``MANIFEST`` names the ECO
                                                          design
=============================================== ========= ================================================================

Every configuration ran with ``--release``, which fails on any open item, and with its record check against ``runs/signoff.csv``, which held every figure within 2%.

=================================== =============== =============== =============== ===============
Figure                              ``pvpu_part``   ``pvpu_top``    ``pvpu_part_    ``pvpu_top_
                                                                    eco2``          eco2``
=================================== =============== =============== =============== ===============
setup at SS                         +14.8 ps        0.0 ps (latch   +15.1 ps        0.0 ps (latch
                                                    borrow)                         borrow)
hold at FF                          +10.3 ps        +2.4 ps         +10.3 ps        +2.4 ps
static drop, VDD and VSS            0.354%, 0.397%  0.622%, 1.016%  0.354%, 0.397%  0.622%, 1.016%
port skew at SS                     6.5 ps          20.3 ps         6.5 ps          20.3 ps
power on the workload               40.0 mW         175.7 mW        40.0 mW         175.75 mW
synthesized cells                   20,576          12,226          20,547          12,226
=================================== =============== =============== =============== ===============

The ECO partition's frozen comparison: 706 cells added, 0 removed, resized or moved, 1,168 nets rerouted (746 new).

The project's own checks in the same run: four-state reset of the top and the partition; latency counts (4 and 4 in all partitions); scan shift through the partition's 8 chains (3,079 flip-flops), the top's 9 chains (18,162 flip-flops) and the ECO partition's 8 chains; Vt share (0% SLVT at each level, in the cluster and in the ECO partition) and utilization (partition 54.9% placed, ECO partition 57.6% final, top 59.0%); the top's floorplan (channels 10.368 um, strip 11.88 um); the drop across the levels (1.413% worst, of 3%) with either partition; flat timing of both levels in ``func`` and ``shift`` at SS and FF with either partition, and its check on a 700 ps period, which fails as it must. Flat timing at SS reads 0.0 ps, the lockup latches' borrow of up to 66.9 ps (70.0 ps with the ECO partition), with +19.2 ps at the worst edge-triggered endpoint (+6.3 ps with the ECO partition, at ``u_part0`` lane 1 ``result[16]``), and hold +5.2 ps at FF. The window link's worst hop has +236.2 ps and ``win_wrap`` into ``u_part0`` +109.4 ps.

The clock tree delays of the hand-off's timing models equal those of the frozen design's hand-off but for the largest ``clk`` delay at FF, 208.1 ps in place of 202.0 ps.

Not run: the DRC deck on the windows that sign-off does not draw (it drew 36 of the partition's 91 and 174 of the top's 870).
