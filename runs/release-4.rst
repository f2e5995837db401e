release-4: release 1.1, make signoff from a clean clone
=======================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release RELEASE_RUN=release-4`` ran on a fresh clone of commit 0390b68 with an empty build folder, from 08:55 to 10:33, 5,884 s of wall time, and ended with ``== every step passed`` and exit 0. Nothing came from an earlier build. The clone stood beside the locked limits, so every configuration's ``lock`` check compared them. A first clean run of the same commit was stopped after the partition's sign-off, whose ``lock`` check found no locked limits beside a clone in the cache folder and was not applicable. Its log is not kept.

=============================================== ========= ================================================================
Step                                            Ended     Outcome
=============================================== ========= ================================================================
partition and top to GDS, partition views       09:15     built; the final DEF and netlist of both levels byte-identical
                                                          to those of part-signoff-6 and top-final-6
``signoff/pvpu_part.toml --release``            09:20     SIGNOFF PASS, 29 passed
``signoff/pvpu_top.toml --release``             09:36     SIGNOFF PASS, 30 passed
``make eco2 eco2-top``                          09:38     release 1.0's partition, the same DEF as eco2-part-1, byte for
                                                          byte, and equivalent to its patched RTL
``signoff/pvpu_part_eco2.toml --release``       09:44     SIGNOFF PASS, 30 passed
``signoff/pvpu_top_eco2.toml --release``        10:01     SIGNOFF PASS, 30 passed
``make eco3 eco3-top``                          10:07     release 1.1's partition, the same DEF, netlist and views as
                                                          eco3-part-1, byte for byte, and equivalent to the RTL of both
                                                          patches
``signoff/pvpu_part_eco3.toml --release``       10:13     SIGNOFF PASS, 30 passed
``signoff/pvpu_top_eco3.toml --release``        10:29     SIGNOFF PASS, 30 passed
own checks                                      10:32     all pass, see below
own checks on planted faults                    10:33     each fails as it must
``make handoff``                                10:33     written; the views' check passes; ``MANIFEST`` names release 1.1
=============================================== ========= ================================================================

Every configuration ran with ``--release``, which fails on any open item, and with its record check against ``runs/signoff.csv``, which held every figure within 2%.

=========================== ============== ============== ============== ============== ============== ==============
Figure                      ``pvpu_part``  ``pvpu_top``   ``pvpu_part_   ``pvpu_top_    ``pvpu_part_   ``pvpu_top_
                                                          eco2``         eco2``         eco3``         eco3``
=========================== ============== ============== ============== ============== ============== ==============
setup at SS                 +14.8 ps       0.0 ps (latch  +15.1 ps       0.0 ps (latch  +14.5 ps       0.0 ps (latch
                                           borrow)                       borrow)                       borrow)
hold at FF                  +10.3 ps       +2.4 ps        +10.3 ps       +2.4 ps        +10.0 ps       +2.4 ps
static drop, VSS            0.397%         1.016%         0.397%         1.016%         0.397%         1.016%
port skew at SS             6.5 ps         20.3 ps        8.5 ps         20.3 ps        10.0 ps        20.3 ps
power on the workload       40.00 mW       175.71 mW      40.01 mW       175.75 mW      40.01 mW       175.78 mW
synthesized cells           20,576         12,226         20,547         12,226         20,675         12,226
nets rerouted (sign-off)                                  1,168                         1,998
=========================== ============== ============== ============== ============== ============== ==============

Release 1.1's frozen comparison with release 1.0's partition reads 0 changes in base layers, ports, pins, pin order, outline, clock tree and the held layers M6 to M9, Pad and V5 to V9.

The project's own checks in the same run: four-state reset of the top and the partition; latency counts (4 and 4 in all partitions); scan shift through the partition's 8 chains (3,079 flip-flops), the top's 9 chains and the 8 chains of each release's partition; Vt share (0% SLVT at each level and in both releases) and utilization; the top's floorplan; the drop across the levels (1.413% worst, of 3%) with each partition; flat timing of both levels in ``func`` and ``shift`` at SS and FF with each partition, and its check on a 700 ps period, which fails as it must. Flat timing at SS gives +19.2 ps at the worst edge-triggered endpoint before the changes, +6.3 ps with release 1.0 and +3.3 ps with release 1.1 (``u_part1/u_adder_tree.pair_q[0][14]``), and hold +5.2 ps at FF. ``make eco3-bench-negative`` fails the bench on release 1.0's RTL and final netlist, with only -32768 in place of -32767, and passes it on release 1.1's.

Not run: the DRC deck on the windows that sign-off does not draw.
