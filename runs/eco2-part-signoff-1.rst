eco2-part-signoff-1: the second rounding ECO signed off
=======================================================

``signoff run signoff/pvpu_part_eco2.toml -j 6 --record`` on the database of eco2-part-1 took 9.7 minutes::

   PASS  frozen       6 of 6 items passed, 54 s
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS pvpu_part_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration has the first ECO's limits, bench and patched sources, and a ``[frozen]`` table that keeps ports, pins, pin order, outline, clock tree and placement with no exception. Two earlier whole runs on databases of the same stage failed, one on the slew of the spares' tie net of lane 0 and one on the supply pins of the fill, and each cause was mended in the stage (eco2-part-1, attempts 11 and 13). Their logs are not kept in runs/.

Against the first ECO
---------------------

=========================================== ============================= =============================
Figure                                      eco-part-signoff-1 (first)    eco2-part-signoff-1 (second)
=========================================== ============================= =============================
cells added                                 466                           706
cells removed                               368: 360 spare gates, 8 of    0
                                            the old cones
spare gates used, kept                      0 used, none kept             40 used, 320 kept
cells resized                               650                           0
cells moved                                 0                             0
nets rerouted (sign-off's count)            15,837                        1,168: 746 new, 422 frozen
SLVT cells                                  721 (3.04% of logic cells)    0
setup at SS                                 +15.5 ps                      +15.1 ps
hold at FF                                  +5.4 ps                       +10.3 ps
static drop, VDD and VSS                    0.355%, 0.397%                0.354%, 0.397%
power on the workload                       40.0 mW                       40.0 mW
cell area                                   3,420.1 um2                   3,474.6 um2
wire length                                 138,094 um                    133,197 um
=========================================== ============================= =============================

Both sign-offs also pass equivalence and the RTL comparison against the patched RTL, the bench, gate-level simulation, DRC on the windows that sign-off draws and the other checks. The frozen partition's own sign-off (part-signoff-6) has setup +14.8 ps and hold +10.3 ps, so the second ECO leaves the worst paths of the partition where they were. The frozen paths through the scalers lost slack, by up to 36 ps on paths that had over 40 ps, through the dump registers' new pins and the coupling of new wires (the flow's own timing reads +6.3 ps where the frozen partition reads +8.9 ps).

The project's checks on this partition: scan shift through its eight chains passes (``make eco2-checks``, 3,079 flip-flops), its SLVT share is 0% and its utilization 57.6%, and flat timing of both levels with it is met in ``func`` and ``shift`` at SS and FF (``make eco2-flat-timing``: setup 0.0 ps at SS, which is the lockup latches' borrow of up to 70.0 ps, +6.3 ps at the worst edge-triggered endpoint, ``u_part0`` lane 1 ``result[16]``, on the flow's own extraction, and hold +5.2 ps at FF). The final netlist is equivalent to the patched RTL (``make eco2-equiv``).

Not run: the DRC deck on the windows that sign-off does not draw.
