r31-correlation-1: the partition alone against flat timing, 1351.68 MHz grade
==============================================================================

The flat timing of the cluster read the partition's own register-to-register paths up to 13 ps under the flow's timing of the partition alone, and the threshold recovery margin was raised from 15 to 25 ps for it (r30-closure-1). The partition's 20 worst register-to-register setup paths at SS and its 10 worst hold paths at FF, both in ``func``, were timed in three ways with the same start and end points. The first was the partition alone, as ``flow/part/report.tcl`` times it, on its final database and SPEF with ``pvpu_part_func_1352.sdc``. The second was the flat netlist, as ``flow/top/flat_timing.tcl`` sets it up, with ``pvpu_top_func_1352.sdc`` and the partition's SPEF re-extracted by ``flow/top/extract.tcl``. The third is sign-off's own endpoint table (``timing/func/SS`` and ``FF`` of the last sign-off of each level). The two paths behind the recovery margin were added as paths 20 and 21: ``win_op_p1[0]`` to lane 3's ``w1[27]``, and ``rdo_bank_p1`` to ``up_rdata[0]``. Flat, every path reads the same to 0.01 ps in ``u_part0`` to ``u_part3``, so the tables give ``u_part0``.

Cause
-----

The flat partition SPEF is extracted from the partition's DEF, which carries no resistance, in a session that never sets any. The partition's database took the platform's layer and via resistances when its floorplan sourced ``setRC.tcl`` (V1 17.2 ohm, M2 0.83 ohm a square), and the partition's own extraction uses them. In the flat extraction every layer's resistance is guessed from its size instead::

    pvpu_part_1352/final/finish.log:  [WARNING LPN-0085] The LEF gives no resistance for M8 M9 Pad V9. It is guessed from their sizes.
    flat_1352/extract_part.log:       [WARNING LPN-0085] The LEF gives no resistance for M1 M2 V1 M3 V2 M4 V3 M5 V4 M6 V5 M7 V6 M8 V7 M9 V8 Pad V9. It is guessed from their sizes.

The two SPEFs have the same 26,234 nets and the same capacitance (21.466 pF in all). The flat one has 9.22 MOhm of resistance in all against 6.87 MOhm, a median of 1.43 times per net, and its most frequent resistor is 27.7 ohm where the flow's is 17.1 ohm, about the 17.2 ohm V1 cut. Sign-off's extraction sets the same cut resistances as the platform and reads 1.02 times the flow's resistance per net, so the flat figure is the outlier. The flat timing was therefore pessimistic, and no partition constraint was optimistic.

The extra resistance costs most on long, high-fanout nets. On path 20 the four longest nets, from ``_4481_``, ``_1415_``, ``rebuffer79`` and ``_1477_`` (6.5 to 11.3 fF each), carry 1.31 to 1.46 times the flow's resistance. Their wire delays cost 11.86 ps and the partition's clock tree below the common point 0.60 ps, while the cells and the setup time give back 0.46 ps. Of the 4,473 register endpoints at SS, 249 read 6 ps or more under the partition alone. All of them start at control registers whose nets fan out across the lanes: ``win_op_p1`` (124), ``rdo_bank_p1`` (64), ``dump_p4`` (48), ``win_swap_p1`` (6), ``exp_p0[3]`` (5) and ``mac_op_p4[0]`` (2). The 20 worst paths, with short nets, lose 0.4 to 3.8 ps.

The other terms were counted and found not to differ. Both levels take 5% derates on cells and nets, on clock and data alike, and 10% on the register-file macros, with 25 ps of setup and 8 ps of hold uncertainty. CRPR credits the whole top tree. The clock pin is a real difference: the ``BUFx2_ASAP7_75t_R`` driving cell of the partition's constraints gives its root buffer a 25.8 ps edge, and the top's ``clkbuf_leaf_2_clk`` (``BUFx4_ASAP7_75t_L``) gives 38.9 ps. Flat, the partition's tree is therefore 3.0 ps later at SS (1.6 ps at FF), at launch and capture alike, and CRPR removes it from every path inside the partition (the clock terms sum to 0.01 ps or less on each of the 32 paths after the fix).

Path 20, terms in ps. The top part ends at the partition's root buffer input, ``clkbuf_0_clk/A``; alone it is the driving cell and the port's wire:

================== ====== ====== ============
Term               Alone  Flat   Flat, fixed
================== ====== ====== ============
launch, top        10.64  110.17 110.00
launch, partition  222.28 229.43 225.29
capture, top       7.74   96.30  96.18
capture, partition 179.55 186.07 182.63
CRPR               11.00  22.00  21.85
uncertainty        -25.00 -25.00 -25.00
library setup      -40.05 -39.80 -40.05
data, cells        563.63 563.42 563.62
data, wires        38.29  50.15  38.29
root slew, late    25.8   39.1   38.9
slack              38.21  26.20  38.21
================== ====== ====== ============

Fix
---

``flow/top/extract.tcl`` sets the platform's resistances before it extracts, in the libraries' units as the floorplan's session had them (without a library the session's units are ohm and metre, and the same values gave less than half the resistance):

.. code-block:: diff

    --- flow/top/extract.tcl
    +++ flow/top/extract.tcl
    @@ -4,5 +4,11 @@
       read_lef $lef
     }
     read_def $::env(DEF_FILE)
    +
    +# A DEF carries no resistance, so the layers and vias take the platform's values, in the libraries'
    +# units, as the layout's own database holds them from its floorplan. Left unset, each is guessed from
    +# the layer's size, which gave a typical net 40% more resistance.
    +set_cmd_units -time 1ps -capacitance 1fF -resistance 1kohm -distance 1um
    +source $::env(PLATFORM_DIR)/setRC.tcl
     extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
     write_spef $::env(SPEF_OUT)

With it the re-extracted SPEF has the flow's resistance to the ohm (6,866,766 ohm in all) and its capacitance. The fix was applied to a copy and the flat timing was run again on the same netlists. It now reads every one of the 4,470 register endpoints at SS and the 5,027 at FF within 0.01 ps of the partition alone (for FF, the partition timed in a session of that corner alone, see below). The flat script's own summary gives edge-triggered setup at SS of +21.4 ps at ``acc_i[35]``, the partition's own figure, where it gave +18.6 ps at ``result[29]``. The fix changes no constraint, so it reaches the 1228.8 MHz grade's flat timing too (below).

Flat, the partitions' registers now arrive 3.7 to 4.0 ps earlier than before at SS and FF. The port paths move with them: strip 2 into ``u_part2`` goes from +101.2 to +97.9 ps of setup at SS, and the up-paths keep 22.3 ps or more of hold at FF (24.5 before). Overall hold at FF stays +8.9 ps and every mode and corner that was run is met.

Setup at SS, ps. Clock, wires and cells split the flat figure's difference from the partition alone. Clock is the five clock terms (top and partition parts of launch and capture, and CRPR) together. Uncertainty is equal on every path. (a) marks sign-off's worst path to the endpoint, which starts at another register:

== ========================================= ====== ====== =========== ======== ============ ===== ====== ============
#  Path                                      Alone  Flat   Flat, fixed Sign-off Flat - alone Clock Wires  Cells, setup
== ========================================= ====== ====== =========== ======== ============ ===== ====== ============
0  lane 0 scale_p4[2] to lane 0 acc_i[35]    21.44  19.85  21.44       26.4     -1.59        +0.77 -3.50  +1.15
1  lane 0 coef_i[9] to lane 0 ii_sum_p3[16]  22.68  21.45  22.68       27.0     -1.23        +0.71 -2.91  +0.97
2  pair_q[1][2] to sum_q[39]                 23.31  19.50  23.31       34.7     -3.81        +1.47 -7.68  +2.39
3  lane 2 dump_q[18] to lane 2 lane_exp[2]   23.35  22.08  23.35       31.1     -1.27        +0.38 -2.35  +0.70
4  lane 3 ii_sum_p3[7] to lane 3 p_re[21]    24.69  24.05  24.69       29.5     -0.64        +0.67 -1.87  +0.57
5  exp_p0[5] to lane 1 result[9]             24.74  22.27  24.74       36.4 (a) -2.47        -1.18 -2.30  +0.99
6  lane 3 dump_q[21] to lane 3 lane_exp[2]   24.88  24.45  24.88       34.7 (a) -0.43        +0.91 -2.06  +0.71
7  lane 2 p_im[25] to lane 2 acc_q[28]       24.89  23.39  24.89       31.5     -1.50        +0.84 -2.76  +0.42
8  lane 0 coef_q[10] to lane 0 iq_sum_p3[14] 24.92  24.05  24.92       38.8 (a) -0.87        +0.88 -2.69  +0.94
9  lane 3 w0[15] to lane 3 ii_sum_p3[15]     24.93  23.15  24.93       30.9     -1.78        -0.28 -2.47  +0.96
10 lane 0 dump_i[39] to lane 0 lane_exp[3]   24.95  23.40  24.95       37.3 (a) -1.55        +0.37 -2.87  +0.95
11 exp_p0[4] to lane 1 result[21]            24.95  21.84  24.95       33.5     -3.11        -1.02 -3.30  +1.21
12 lane 3 iq_sum_p3[8] to lane 3 p_im[20]    24.95  24.07  24.95       29.9     -0.88        +0.70 -2.14  +0.56
13 lane 0 dump_i[10] to pair_i[0][40]        24.96  21.94  24.96       31.9     -3.02        -1.36 -2.09  +0.43
14 lane 0 w0[20] to lane 0 qi_sum_p3[9]      25.01  23.83  25.01       31.4 (a) -1.18        -0.06 -1.65  +0.54
15 lane 1 scale_p4[3] to lane 1 acc_q[38]    25.01  24.03  25.01       29.1     -0.98        +0.85 -2.75  +0.93
16 exp_p0[5] to lane 2 result[23]            25.05  21.45  25.05       32.7     -3.60        -0.85 -3.35  +0.58
17 lane 2 w0[13] to lane 2 ii_sum_p3[14]     25.06  23.29  25.06       31.9     -1.77        +0.49 -3.15  +0.90
18 lane 1 w0[4] to lane 1 iq_sum_p3[9]       25.06  23.92  25.06       29.4     -1.14        +0.67 -2.87  +1.06
19 lane 2 scale_p4[3] to lane 2 acc_i[31]    25.06  23.45  25.06       29.5     -1.61        +0.92 -3.39  +0.86
20 win_op_p1[0] to lane 3 w1[27]             38.21  26.20  38.21       52.8     -12.01       -0.60 -11.86 +0.46
21 rdo_bank_p1 to up_rdata[0]                139.96 126.79 139.96      151.4    -13.17       -2.39 -10.65 -0.13
== ========================================= ====== ====== =========== ======== ============ ===== ====== ============

The terms sum to the difference within 0.02 ps on every path. Sign-off reads 4.1 to 14.6 ps more slack than the flow on these paths. Its SPEF holds about 9% less capacitance (19.59 against 21.47 pF over the partition's nets), so the flow's own timing is the conservative one. Why the two extractions differ in capacitance was not looked into.

Hold at FF, the 10 worst register-to-register paths (all into scan inputs), ps:

= ============================================== ===== ===== =========== ======== ============ ===== ===== ===========
# Path                                           Alone Flat  Flat, fixed Sign-off Flat - alone Clock Wires Cells, hold
= ============================================== ===== ===== =========== ======== ============ ===== ===== ===========
0 lane 1 p_re[21] to lane 1 ii_sum_p3[17]        9.72  9.40  9.72        9.6      -0.32        -1.28 +1.30 -0.32
1 lane 3 w0[7] to lane 3 w0[10]                  9.96  9.95  9.96        9.7      -0.01        -0.55 +0.59 -0.06
2 lane 2 p_im[16] to lane 2 qi_carry_high_p3[13] 10.15 9.87  10.15       10.3     -0.28        -1.21 +1.39 -0.48
3 lane 1 p_re[16] to lane 1 ii_carry_high_p3[14] 10.45 10.06 10.45       10.5     -0.39        -1.15 +1.24 -0.48
4 lane 1 coef_q[4] to lane 1 coef_q[3]           10.65 10.65 10.65       10.5     +0.00        -0.90 +1.11 -0.22
5 lane 2 p_im[14] to lane 2 qi_sum_p3[12]        10.80 10.58 10.80       10.9     -0.22        -1.21 +1.40 -0.43
6 lane 1 dump_i[13] to lane 1 dump_i[1]          11.03 10.94 11.03       11.1     -0.09        -0.74 +0.91 -0.27
7 lane 2 p_im[26] to lane 2 qi_carry_high_p3[23] 11.26 10.78 11.26       11.1     -0.48        -1.15 +1.06 -0.39
8 lane 2 coef_q[10] to lane 2 iq_sum_p3[11]      11.45 11.07 11.45       11.4     -0.38        -1.34 +1.36 -0.41
9 lane 0 scale_p4[3] to lane 0 scale_p3[3]       11.45 11.39 11.45       11.3     -0.06        -0.90 +1.17 -0.33
= ============================================== ===== ===== =========== ======== ============ ===== ===== ===========

For hold the extra resistance delays the clock tree more than the short data paths, so the flat figure loses up to 0.5 ps. Sign-off agrees with the partition alone within 0.3 ps.

Threshold recovery margin
-------------------------

The raise from 15 to 25 ps has no cause left, because the flat timing now reads the partition's paths exactly as the recovery stage's own extraction does. The margin needs to cover only what that stage cannot see:

========================================================== ======== ========================================
Allowance                                                  ps       Basis
========================================================== ======== ========================================
repair's setup margin, for differences not yet seen        5        ``setup_margin`` of the same file
fill placed after recovery                                 2        1.2 ps at most on register paths, routed
                                                                    against final SPEF on the final database
flat against the flow, after the fix                       0        4,470 endpoints within 0.01 ps
recovered cells loading their drivers                      0        every RVT and LVT input has less
                                                                    capacitance than its SLVT twin
sign-off against the flow                                  0        sign-off reads 4.1 to 14.6 ps more
========================================================== ======== ========================================

The recovery margin is therefore 7 ps:

.. code-block:: diff

    -# Threshold recovery on the routed partition, in ps of the flow's extraction. Flat timing of the
    -# cluster read the partition's own paths 12 ps under the flow's figure for the partition alone.
    -set recover_setup_margin 25
    +# Threshold recovery on the routed partition, in ps of the flow's extraction: the setup margin of
    +# repair, and 2 ps for the fill placed afterwards, which takes up to 1.2 ps from register paths
    +set recover_setup_margin 7

The hold margin of 8 ps should stay. The flow times SS and FF in one session, and there cells such as ``FAx1`` and ``XNOR2x1`` read up to 7.1 ps more hold at FF than in a session of FF alone, as flat and sign-off run (the FF libraries lack some of their arcs, ``STA-1122``). This was seen on 16 endpoints, all with 41.8 ps of hold or more. The 15 ps margin of the ECO's SLVT swap was set on the same kind of flat figure and is unchecked here.

1228.8 MHz grade
----------------

Release 2.0's flat partition SPEF (``build/flat``) was also extracted with guessed resistances. The same comparison on its layouts, with ``pvpu_part_func.sdc`` and ``pvpu_top_func.sdc``:

========================================= ====== ================ ===============
Register endpoints, ps                    Alone  Flat             Flat, fixed
========================================= ====== ================ ===============
setup at SS, worst                        +20.60 +20.03           +20.60
setup at SS, flat - alone                        -17.78 to +2.97  -5.44 to +4.51
hold at FF, worst (one corner a session)  +9.04  +8.27            +9.04
hold at FF, flat - alone                         -1.72 to +4.09   -0.01 to +0.01
flat script's edge-triggered setup at SS         +20.0            +20.6
flat script's overall hold at FF                 +8.1             +8.1
========================================= ====== ================ ===============

Including its port paths, the partition alone reads +10.42 ps of setup at SS (``win_in[43]`` to lane 0's ``w1[11]``) and +7.80 ps of hold at FF. After the fix, 4,518 of the 4,533 setup endpoints agree within 2 ps. The other 15 are the upper ``acc_q`` bits of lanes 0, 2 and 3, from ``scale_p4``, with 29.1 ps or more, and differ by -5.4 to +4.5 ps. On the two that were traced the whole difference is one cell arc, A2 to Y of an ``AO22x1_ASAP7_75t_L``, whose net is the same in both SPEFs. Timed from its netlist in place of its database, the partition alone gives the flat figure on the one path tried, so the difference lies in how the design is read and not in the extraction. It is not resolved.

Applied
-------

The fix of ``flow/top/extract.tcl`` and the 7 ps margin are in the flow, and the partition's threshold recovery now keeps 7 ps at SS and 8 ps at FF. The top's new recovery stage keeps the same margins (r31-recovery-1). Release 3.1's flat timing, made with the fixed script, is in its release record.

What failed or went unchecked
-----------------------------

* The partition built with the 15 ps margin, where flat read +2.5 ps on path 20, no longer exists, so the comparison above comes from the 25 ps build. On it the same path reads +38.21 ps alone and +26.20 ps flat.
* ``shift`` mode was not run flat on the fixed extraction in this study, only in the release run.
* Sign-off's figures are read from its last tables of release 3.0, not run again.
* The 1228.8 MHz grade's 15 endpoints in the ``AO22x1`` arc, and the flow's two-corner reading of hold through ``FAx1`` and ``XNOR2x1``, are listed, not fixed.
* The scripts that split each path into its terms stayed in a working build, which was not kept, and are not part of the flow.
