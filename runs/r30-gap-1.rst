r30-gap-1: release 2.0's layouts timed at 739.8 ps
===================================================

Release 2.0's routed partition and top (release-5, commit e3cd241) were timed unchanged against the 1351.68 MHz grade's constraints. The partition and the top were judged by sign-off alone (``signoff run signoff/pvpu_part_1352.toml --only slack`` and the same for the top, with ``-D`` pointing the files at release-5's build). SS, 5% OCV, 25 ps setup uncertainty and sign-off's own extraction all applied. The flat netlist was timed by ``flow/top/flat_timing.tcl`` with ``flow/sdc/pvpu_top_func_1352.sdc`` on the release's final netlists and extractions. For this run the partition's port budgets were still release 2.0's: 500 ps outside the broadcast and read-out ports, 578.8 ps before ``win_in`` and 358.8 ps after ``win_out``. Classes come from ``scripts/timing_classes.py`` on sign-off's endpoint table and on the flat run's 5,000 worst endpoints.

========================= ============ ========== ==================== ===========
Level                     Setup SS ps  TNS ps     Failing endpoints    Hold FF ps
========================= ============ ========== ==================== ===========
partition                 -58.8        -8,677     449 of 6,671 and     +7.9
                                                  32 of 290 outputs
top, partitions as views  -1.9         -3.5       2 of 13,002          +7.5
flat                      -54.0        -37,049    161                  not run
========================= ============ ========== ==================== ===========

At the top, ``min_period`` also failed on each partition's clock pin, by 53.4 ps. The partition's timing view carries its internal register-to-register paths as a minimum period, so this is the partition's own miss seen from above.

Partition, by class
-------------------

================================= ========= ======= ======== ==========================================
Class                             Endpoints Failing Worst ps Worst path
================================= ========= ======= ======== ==========================================
window link into the partition    64        64      -58.8    ``win_in[43]`` to ``w1[11]`` of lane 0
clock-gate enables                25        1       -51.5    ``bc_uop[12]`` to ``u_sample_gate``
multiplier carry-save             1,664     148     -43.1    ``coef_q[9]`` to ``iq_sum_p3[17]``, lane 3
carry-propagate and complex sums  464       55      -42.2    ``ii_sum_p3[10]`` to ``p_re[25]``, lane 2
accumulators                      640       77      -39.5    ``scale_p4[1]`` to ``acc_q[38]``, lane 1
scaler and read-out               1,346     48      -37.9    ``dump_q[39]`` to ``lane_exp[1]``, lane 0
adder tree                        580       31      -37.3    ``pair_i[0][1]`` to ``sum_i[22]``
window link out of the partition  64        32      -18.1    bank 0 macro ``rdata_out[63]`` to ``win_out[63]``
broadcast inputs                  222       25      -15.8    ``bc_uop[26]`` to ``dump_p0``
lanes, other                      736       0       +53.6    ``win_op_p1[1]`` to ``w0[11]`` of lane 2
================================= ========= ======= ======== ==========================================

Flat, by class
--------------

================================= ======= ======== =================================================
Class                             Failing Worst ps Worst path
================================= ======= ======== =================================================
carry-propagate and complex sums  244     -54.0    ``u_part0`` lane 2 ``ii_sum_p3[10]`` to ``p_re[25]``
adder tree                        164     -51.0    ``u_part3`` ``pair_i[0][1]`` to ``sum_i[22]``
multiplier carry-save             892     -50.8    ``u_part0`` lane 3 ``coef_q[9]`` to ``iq_sum_p3[17]``
accumulators                      409     -46.2    ``u_part0`` lane 3 ``scale_p4[2]`` to ``acc_q[38]``
scaler and read-out               308     -46.1    ``u_part0`` lane 1 ``dump_i[39]`` to ``lane_exp[1]``
top ports                         3       -6.9     ``res_ready`` to the sequencer's ``free_words[4]``
sequencer and decode              0       +15.6    ``taps[5]`` to ``blocks_left[7]``
clock-gate enables                0       +25.4    ``smp_valid`` to a sample FIFO slot gate
final reduction                   0       +28.6    ``save_i[0][1]`` to ``total_i[43]``
``win_wrap`` into ``u_part0``     0       +31.2
window hops                       0       +143.9   ``u_part1`` to ``u_part2``
strips into the partitions        0       +151.4   strip 2 into ``u_part2``
up-paths out of the partitions    0       +266.0   out of ``u_part3``
================================= ======= ======== =================================================

What the figures show
---------------------

Inside the partition every class of the multiply-accumulate pipeline misses by 37 to 54 ps, about 5 to 7% of the period. The misses are spread over the four lanes and the four partitions with nearly equal depth, so no single stage stands out and no class is carried by a floorplan distance. The gap is close to the 74 ps that the period lost, less the 15 ps of slack that release 2.0 had. The register file's read data into W0 and W1, the specification's known risk, is the worst path of no W register. Timed on its own (``report_checks -through`` the macros' ``rdata_out`` in the flow's timer, on the release's own extraction), its worst path keeps 161.3 ps at 739.8 ps: the macro's gated clock arrives 54 ps after the W register's, and the read data passes two cells. Release 2.0 has no SLVT cells. Its partition's logic is 40% LVT and 60% RVT by count (9,497 and 14,489 cells), so a Vt swap on the failing cones is the cheapest fix and comes first (closure plan, step 1).

The port classes fail only against release 2.0's budgets. Flat, the window hops keep 144 to 152 ps and the strips 151 to 180 ps, while ``win_wrap`` into ``u_part0`` keeps 31.2 ps. From the partition's own figures, ``win_in`` to the window registers takes 195 ps inside, and the macro's read data to ``win_out`` 374 ps. The strips' side of the broadcast paths takes at most about 300 ps, and ``win_wrap`` about 490 ps to reach ``u_part0``'s pins. The budgets are therefore re-split for the grade (specification, Grades) as 440 ps outside the broadcast and read-out ports, 500 ps before ``win_in`` and 300 ps after ``win_out``. That leaves the partition 20 to 60 ps on each port class and the top the rest of the flat slack.

The top misses only on ``res_ready`` into the sequencer's free-word count, where the port arrives 285 ps after the mean clock arrival. Hold is unchanged, since hold does not depend on the period.
