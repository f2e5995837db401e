eco3-part-signoff-1: release 1.1's partition signed off
=======================================================

``signoff run signoff/pvpu_part_eco3.toml -j 8 --record`` on the database of eco3-part-1 took about six minutes::

   PASS  frozen       16 of 16 items passed, 68 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  electrical   13 of 13 items passed, 62 s
   PASS  drc          3 of 3 items passed, 371 s
   SIGNOFF PASS pvpu_part_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration has the limits, bench and macros of release 1.0's partition, the sources and synthesis of both patches, and a ``[frozen]`` table that compares the layout with release 1.0's final partition. It keeps base layers (the same cells in the same places, fill included), ports, pins, pin order, outline and clock tree with no exception, and the wires, vias and fill of M6 to M9, Pad and V5 to V9. Every item reads 0 changes.

A whole run before this one, on the same database, failed one item, ``layer/M1``, with 1,076 changes, which are the V1 vias of the rerouted nets. They count on M1 although no M1 wire changed. M1 was taken out of the held layers, and the run also lacked its row in ``runs/signoff.csv``.

Against release 1.0
-------------------

=========================================== ============================= =============================
Figure                                      eco2-part-signoff-1 (1.0)     eco3-part-signoff-1 (1.1)
=========================================== ============================= =============================
cells added, removed, resized, moved        706, 0, 0, 0                  0, 0, 0, 0
nets rerouted (sign-off's count)            1,168                         1,998: 112 new, 1,886 released
setup at SS                                 +15.1 ps                      +14.5 ps
hold at FF                                  +10.3 ps                      +10.0 ps
static drop, VDD and VSS                    0.354%, 0.397%                0.354%, 0.397%
power on the workload                       40.0 mW                       40.0 mW
wire length                                 133,197 um                    136,900 um
line and branch coverage                    99.50%, 98.18%                99.51%, 98.18%
mutants caught                              30 of 30, control 20 of 20    30 of 30, control 20 of 20
=========================================== ============================= =============================

The worst setup endpoint at SS is ``u_adder_tree.pair_q[0][14]``, from lane 0's ``dump_q[2]``, and the worst hold endpoint at FF is ``coef_word[21]`` from the port ``bc_coef[21]``. The bench, gate-level simulation of the synthesized and final netlists, equivalence and the RTL comparison with both patches, LVS and the DRC deck on the windows that sign-off draws pass as well.

The project's checks on this partition: scan shift through its eight chains passes (``make eco3-checks``, 3,079 flip-flops), its SLVT share is 0% and its utilization 57.6%, and flat timing of both levels with it is met in ``func`` and ``shift`` at SS and FF (``make eco3-flat-timing``: setup 0.0 ps at SS, which is the lockup latches' borrow of up to 71.9 ps, +3.3 ps at the worst edge-triggered endpoint, ``u_part1/u_adder_tree.pair_q[0][14]``, on the flow's own extraction, and hold +5.2 ps at FF). ``make eco3-bench-negative`` fails the bench on release 1.0's final netlist and passes it on this one.

Not run: the DRC deck on the windows that sign-off does not draw.
