eco-part-2: the rounding ECO with SLVT swaps on its failing paths
=================================================================

eco-part-1 routed the rounding ECO clean but missed setup at SS on paths from the block exponent register ``exp_p0`` through the shift decode into the scalers' results (75.1 ps on the flow's extracted wires, 58.4 ps at sign-off). Neither repair round could touch the frozen decode, and any new buffer there would have needed routing again in the partition's most crowded place. A new stage after the router's last call (``flow/eco/vt_swap.tcl``) gives the cells on the failing paths the SLVT flavour of their masters. The flavours share one footprint, so no cell moves and no wire changes.

The first try, with a 5 ps setup margin, swapped 551 cells. The partition alone then met setup at sign-off, but the flat timing of both levels missed by 0.8 ps on ``u_part0/exp_p0[5]`` to ``result[29]`` of lane 1, where the top's clock reaches the partition with its own slew. The margin was raised to 15 ps, and swapped cells on paths with less than 8 ps of hold slack at FF go back to their own flavour:

::

   before: setup -75.1 hold 8.2
   round 1: 700 cells swapped, setup -18.4
   round 2: 42 cells swapped, setup 15.0
   vt_swap: 721 cells to SLVT, setup 15.0 hold 4.1

============================================ ==================== ====================
Figure (flow's own timing, extracted wires)  eco-part-1           eco-part-2
============================================ ==================== ====================
setup func SS                                -75.5 ps             +15.0 ps
hold func FF                                 +8.2 ps              +4.1 ps
SLVT cells                                   0                    721 (3.5%)
cells moved against the frozen partition     0                    0
============================================ ==================== ====================

The final netlist is again proved equal to the patched RTL (``make eco-equiv``), and the abstract is identical to the frozen one (``lef_check.txt``). Flat timing of both levels with the ECO partition (``make eco-flat-timing``) is met in both modes at SS and FF: func SS setup 0.0 ps and hold +17.7 ps, func FF hold +5.2 ps, window hops +232.3 ps and more at SS, ``win_wrap`` into ``u_part0`` +109.2 ps.

The repair stage ran a second time under make on the same inputs, after a library setting that had leaked into the ECO's earlier stages was taken back. Its log ended with the same figures as the first run (11 markers after the sixth router call, 466 cells added and 368 removed) and a DEF of the same size, and the detailed-route stage's output of the first run was kept by touching it rather than redone. A make from a clean checkout redoes both.

eco-part-signoff-1 then ran the ECO's whole sign-off (``signoff/pvpu_part_eco.toml``, 8 cores, ``--record``), once the pending row of its setup miss was removed::

   PASS  frozen       7 of 7 items passed
   SIGNOFF PASS pvpu_part_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

=========================================== ===================================================
Figure (sign-off)                           eco-part-signoff-1
=========================================== ===================================================
setup, worst (func SS)                      +15.5 ps, ``win_in[16]`` into lane 0's W0 register
hold, worst (func FF)                       +5.4 ps, ``win_in[49]`` into lane 0's W1 register
drop, VDD and VSS                           0.355%, 0.397%
power (workload)                            40.0 mW
cells added, removed, resized, moved        466, 368, 650, 0 (of 25,143 frozen cells)
nets rerouted                               15,837
=========================================== ===================================================

The 368 removed cells (360 spare gates and 8 gates of the old cones) are 1.5% of the frozen cells, and none moved. The resized cells are the SLVT swaps and the repairs' resizes of the new cells. The SLVT share is 3.04% of the logic cells (``make part-stats`` on the ECO's DEF). The DRC deck ran on the windows that sign-off draws, not on the whole die.

The scan shift simulation of the partition (``make part-scan`` with the ECO's final netlist) passes through all eight chains, 3,079 flip-flops.
