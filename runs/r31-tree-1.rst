r31-tree-1: the 1351.68 MHz partition's clock tree
==================================================

The partition's register tree is built by the tree builder from ``BUFx12f_ASAP7_75t_L`` alone, with a skew limit of 20 ps and leaf clusters of at most 20 sinks within 30 um, with the same settings at both grades. In release 3.0 the 1351.68 MHz grade's tree came out two levels deeper than the 1228.8 MHz grade's (8 against 6), with 251 buffers against 228 and a later insertion at both corners. This run finds the cause, builds the grade's tree without the data paths (attempt 1), tries larger leaf clusters (attempts 2 and 3), and measures each through routing, recovery and the final views. Release 3.1 takes attempt 3 with 50 um clusters.

Cause
-----

The two trees differ in the tree builder alone. Placement leaves all 25 clock gates as ``ICGx1_ASAP7_75t_R``. The builder moves each gate toward its registers and sizes it, and at 1351.68 MHz, whose libraries include SLVT, it picks the SLVT twin for 16 of them. No later step changes a clock cell. The clock cells of the final layout are the builder's, plus the four macro buffers of ``flow/part/cts.tcl``. Repair after the tree, routing's repair and threshold recovery insert, resize and swap none. The leaves aim at a slew of 33.1 ps at 1351.68 MHz against 35.7 ps at 1228.8 MHz (LPN-0154). Building at 35.7 ps did not make the tree shallower (8 levels, 304 buffers), so the aim is not the cause.

The builder's own figures, from the release 3.0 logs:

::

   1228.8 MHz   Path depth 5 - 6   Latency 193.9 - 213.3 ps, skew 19.4 ps, ... wire 5867 um   228 buffers
   1351.68 MHz  Path depth 7 - 8   Latency 215.5 - 226.0 ps, skew 10.6 ps, ... wire 6127 um   251 buffers

At both grades the builder's reserve for routing takes up the whole skew limit:

::

   [INFO CTS-0911] The tree is balanced: 37 ps are kept back for what cells, legalizing and routing may
   add to a tree with skew on purpose (they mostly add less), which takes up the limit of 20 ps. A limit
   of about 46 ps leaves room.

Under this limit the builder still shapes the tree by the slack of the data paths, which at this stage is that of an unrepaired netlist, since placement has no timing repair. At 1351.68 MHz the worst setup before repair is -110.8 ps (``u_adder_tree.sum_i[22]``), and the repair after the tree closes it with sizing and threshold swaps alone, to +12.3 ps in its first pass. The 1351.68 MHz tree has 20 buffers of fanout one that drive another buffer, against 11 at 1228.8 MHz. The deepest registers (600 at level 8) sit behind ``u_pair_gate``, with a chain of four such buffers ahead of it, behind ``u_readout_gate``, the lane 2 scaler gate and the lane 2 and 3 window gates, and 62 are ungated. The registers' mean arrivals, gate by gate, lie within 6 ps of one another, so the padding delays the whole tree and buys no skew.

The builder alone was run again on both placements with the constraints, libraries and options exchanged (estimated wires, propagated clocks, before any repair):

================ ======================================== ========================== ====== ======= ============
Placement        Constraints and libraries                Builder                    Levels Buffers Mean at SS
================ ======================================== ========================== ====== ======= ============
1228.8 MHz       813.8 ps                                 as in the flow             6      228     200.3 ps
1228.8 MHz       813.8 ps, the 1351.68 MHz port budgets   as in the flow             6      228     200.3 ps
1228.8 MHz       813.8 ps, SLVT libraries added           as in the flow             6      228     200.3 ps
1228.8 MHz       739.8 ps, the 1228.8 MHz port budgets    as in the flow             8      303     216.3 ps
1228.8 MHz       813.8 ps                                 ``-no_timing``             7      244     218.9 ps
1228.8 MHz       813.8 ps                                 ``-max_skew 46``           7      241     211.3 ps
1351.68 MHz      739.8 ps                                 as in the flow             8      251     213.9 ps
1351.68 MHz      813.8 ps                                 as in the flow             8      251     213.8 ps
1351.68 MHz      739.8 ps, adder-tree endpoints unchecked as in the flow             7      233     212.3 ps
1351.68 MHz      739.8 ps                                 ``-no_timing``             7      234     198.1 ps
1351.68 MHz      739.8 ps                                 ``-max_skew 46``           7      234     200.6 ps
================ ======================================== ========================== ====== ======= ============

On the same placement the period alone moves the tree from 6 to 8 levels, while the port budgets and the libraries move nothing. A plain balanced tree, without the data paths or with a limit that leaves room (the builder then tries skew on purpose and keeps none), has 7 levels on either placement. The two levels between the grades therefore lie one on each side of the plain tree: at 1228.8 MHz the builder spent the whole 20 ps of skew and saved a level, and at 1351.68 MHz it padded branches toward the tighter paths and added one. Hiding the two failing adder-tree endpoints takes away one level but not the late arrival.

Fix
---

Attempt 1 builds the grade's tree with ``-no_timing``. The Makefile sets ``PART_CLOCK_TREE_OPTIONS`` in the grade's block, empty at 1228.8 MHz, passes it to ``flow/part/cts.tcl`` as ``CLOCK_TREE_OPTIONS`` and adds it to the stage's settings. The skew limit, the cells, the clusters and the repair after the tree stay as they were, and setup is left to that repair, which closes it with more margin than before. With the change, the 1228.8 MHz grade was rebuilt from its synthesized netlist in its own folder, and its final DEF has the checksum of release 2.0 (``b9cd5d80...``). Its clock tree, route and final databases are byte for byte those of ``build/pvpu_part``, and its GDS differs only in its date stamps.

Results
-------

Release 3.0 was rebuilt from its synthesized netlist in a folder of its own, and its final DEF is byte for byte release 3.0's. The clock-tree figures are the flow's, on estimated wires after the repair of the stage. The final figures are sign-off's (``--only slack,clocks`` and ``--only power``, each in a folder of its own), with the insertion delay in the partition's timing view taken as the mean of its minimum and maximum rising clock-tree paths at 20 ps of input slew. Power is over each grade's FIR window at TT, release 2.0's at 813.8 ps. The estimate at the clock tree stage is the flow's own (``make power-estimate POWER_STAGE=cts``), clock buffers and gates together.

============================================ =========== =========== ============== ==============
Figure                                       Release 2.0 Release 3.0 Proposed       Attempt 2
                                             1228.8 MHz  1351.68 MHz ``-no_timing`` clusters 40 um
============================================ =========== =========== ============== ==============
levels of the tree                           6           8           7              7
clock buffers, builder                       228         251         234            210
builder's latency (ps)                       193.9-213.3 215.5-226.0 201.0-208.5    207.8-218.7
builder's skew (ps)                          19.4        10.6        7.5            10.9
clock wire (um)                              5867        6127        5901           5834
mean arrival at SS, clock tree stage (ps)    205.9       216.0       200.7          210.0
mean arrival at FF, clock tree stage (ps)    122.3       132.2       123.8          128.1
setup at SS, clock tree stage (ps)           +5.6        +7.7        +11.5          +9.8
hold, clock tree stage (ps)                  +9.2        +8.8        +10.0          +10.1
hold buffers, clock tree stage               1,177       960         815            1,006
clock power, clock tree stage, estimate (mW) 2.506       3.030       2.858          not run
clock buffers, final                         232         255         238            214
hold buffers, final (``hold*``)              1,372       1,187       1,064          1,157
mean insertion at SS, sign-off (ps)          187.1       204.5       190.5          198.1
mean arrival at FF, sign-off (ps)            110.6       125.6       117.2          121.2
insertion at FF in the timing view (ps)      106.9       122.4       115.9          120.0
clock skew, sign-off (ps)                    32.0        27.8        24.7           29.5
port skew, sign-off (ps)                     17.8        17.2        16.7           19.6
setup at SS, sign-off (ps)                   +15.2       +26.4       +29.1          +27.1
hold, sign-off (ps)                          +7.9        +1.9        +1.1           -0.9
unit: clock tree, sign-off power (mW)        2.278       2.776       2.603          2.377
unit: clock gates, sign-off power (mW)       0.118       0.153       0.154          0.160
partition power, sign-off (mW)               21.090      22.838      22.632         22.434
============================================ =========== =========== ============== ==============

The proposed tree is one level shallower, has 17 fewer buffers, and arrives 14.0 ps earlier at SS and 6.5 ps earlier at FF in the timing view. Skew, port skew and setup improve, and hold buffers fall by 123. The worst hold at sign-off is +1.1 ps, ``bc_coef[10]`` into ``coef_word[10]``, a port path whose minimum input delay of 0 ps stands for the strip register. Release 3.0's worst was ``win_in[35]`` into ``w1[3]`` at +1.9 ps. The macro buffers now hang from leaves 3.9 ps before to 2.9 ps after the registers' mean at SS, against 10.4 ps before to 9.8 ps after.

What failed or went unchecked
-----------------------------

* The clock tree's power misses its aim. The tree unit takes 2.603 mW against 2.51 mW, 0.173 mW below release 3.0. The remaining level, which the 1228.8 MHz grade saved by spending its skew, is not recovered. Per buffer the two grades spend the same energy per cycle within 2%, so the aim needs a tree about as small as release 2.0's 232 buffers.
* Attempt 2 added leaf clusters of 40 um to ``-no_timing``, because about two thirds of the plain tree's leaves drive fewer than the 20 sinks allowed while their slew stays under the aim (28.2 against 33.1 ps). The tree unit fell to 2.377 mW, within the aim, but the later leaves gave back 7.6 ps of insertion at SS. Sign-off hold at FF failed by 0.9 ps (``scan_in[0]`` into ``g_lane[0].u_lane/w1[20]`` SI), and port skew rose to 19.6 ps. It is not proposed.
* Only the slack, clocks and power checks of sign-off were run, on the partition alone. The other checks were not run.
* The 1351.68 MHz top was not rebuilt. Its tree balances against the partition's view, whose FF insertion falls from 122.4 to 115.9 ps, so the top's tree, hold repair and flat timing must be redone and checked with the new views.
* The plain tree is the better one on this grade's placement only. On the 1228.8 MHz placement it came out one level deeper and 19 ps later than the tree built with the data paths, so a change of the grade's placement needs the comparison again.

Attempt 3
---------

Attempt 2 failed sign-off hold at FF on a port path that the flow had repaired:

::

   fail hold/func/FF: -0.000947 ns (at least 0), scan_in[0] to g_lane[0].u_lane/w1[20]$_DFF_P_/SI

The path was timed again on attempt 2's databases in sessions set up as the flow's stages set them up. The port budgets count from one register, the one that ``at_mean_arrival`` finds nearest the mean clock arrival when the constraints are read. ``flow/part/cts.tcl`` reads them again after the tree but ahead of the estimate that follows it, ``route.tcl`` reads them before any estimate, and ``recover.tcl`` reads them after extraction but before ``read_spef``, so the timer still sees no wires. At the route and recovery stages the pick was ``exp_p0[0]``. Once the wires are annotated that register arrives 8.2 ps later at FF than the register picked on the routed wires, and 11.4 ps later on the global routes. The input delay of every port moves with it, so hold into every port path reads that much better and setup out of every output port reads better too. The final timing (``report.tcl``) and sign-off read the parasitics first and pick a register at the mean.

Path ``scan_in[0]`` to ``w1[20]`` SI at FF on attempt 2's layout, ps:

=================================================== ===================== ============= ======= =====
Session                                             Reference register    Its arrival   Data    Slack
=================================================== ===================== ============= ======= =====
route stage, budgets read before wires (global)     ``exp_p0[0]``         129.74        162.36  19.97
route stage, budgets read on the global routes      lane 2 ``w1[31]``     118.35        150.97  8.57
recovery, budgets read before ``read_spef``, SS+FF  ``exp_p0[0]``         118.47        144.75  9.52
recovery, budgets read after ``read_spef``, SS+FF   lane 2 ``w1[16]``     110.31        136.60  1.37
recovery, FF alone                                  ``pair_q[1][35]``     110.39        136.68  1.45
final, ``report.tcl``, SS+FF                        lane 2 ``w1[16]``     110.35        136.68  1.42
final, FF alone                                     ``pair_i[0][0]``      110.44        136.77  1.51
sign-off, FF alone                                  lane 0 ``result[0]``  111.0         135.7   -0.9
=================================================== ===================== ============= ======= =====

The repair at the route stage therefore saw 20 ps of hold and added nothing. The two-corner session is not the cause on this path. It reads 0.1 ps under a session of FF alone, through the choice of reference register, and the path has no ``FAx1`` or ``XNOR2x1`` arc. The port's input edge is 4.7 ps in every session, sign-off's included, so the driving cell is not the cause either. The last 2.4 ps between the flow's final figure and sign-off come from extraction. Sign-off loads the input buffer with 7.8 fF against 8.7 fF, so the data arrives 1.6 ps sooner with a sharper edge that needs 0.5 ps more hold time, and it clocks ``w1[20]`` 0.9 ps later, against 0.6 ps later at its reference register. The repair's margin of 10 ps covers this once it counts from the right register.

Fix
~~~

At 1351.68 MHz, ``cts.tcl`` and ``route.tcl`` read the constraints again once the clock nets have estimated wires, and estimate again. ``recover.tcl`` reads its SPEF before the constraints as well as after them, as ``report.tcl`` does. That stage runs only at the grade with SLVT, so it needs no switch. The Makefile sets ``PART_BUDGETS_ON_WIRES`` (1 at 1351.68 MHz, 0 at 1228.8 MHz) and passes it as ``BUDGETS_ON_WIRES``, so the 1228.8 MHz layout is unchanged.

The leaf clusters grow from 30 to 50 um, through ``PART_CLOCK_CLUSTER_DIAMETER`` (30 at 1228.8 MHz). On this grade's present placement, 40 um gave no smaller tree than 30 um. The builder took 234 buffers at both diameters, and 40 um traded 12 fewer leaves for 12 more buffers above them. In the builder's fanout report, 62 of 192 sink clusters held 15 sinks or fewer at 30 um and 45 of 179 at 40 um, while the worst slew at a register was 26.3 ps at 40 um against the leaves' aim of 33.1 ps. At 50 um, 24 of 174 clusters hold 15 sinks or fewer. The sink limit stays at 20, so the load and slew of a full leaf do not change (26.8 ps at the worst register), and the tree drops to 6 levels with 209 buffers. Leaves of 24 sinks within 40 um were also built, since the leaves' slew left room for a fifth more load. The builder gave 180 buffers in 6 levels, with 29.7 ps at its worst register. At sign-off that build reads +11.7 ps of setup, +5.8 ps of hold, 28.7 ps of clock skew and 16.1 ps of port skew, a mean insertion of 186.1 ps at SS and 2.228 mW in the tree unit, but it ended with 1,367 hold buffers. It is not proposed, because it meets no aim that 50 um misses, and it adds 58 hold buffers and 3.1 ps of skew against it.

The 1228.8 MHz grade was rebuilt with the change, from synthesis, in a folder of its own. Its final DEF has release 2.0's checksum (``b9cd5d80...``), and its clock tree and route DEFs equal those of ``build/pvpu_part``.

Results
~~~~~~~

The before column is the partition built from the present working tree (``build/r31``), on the same placement as attempt 3. Figures are read as above.

============================================ =========== =========== ============== ============== ==============
Figure                                       Release 2.0 Release 3.0 Working tree   Attempt 3      Attempt 3
                                             1228.8 MHz  1351.68 MHz ``-no_timing`` 40 um          50 um, proposed
============================================ =========== =========== ============== ============== ==============
levels of the tree                           6           8           7              7              6
clock buffers, builder                       228         251         234            234            209
builder's latency (ps)                       193.9-213.3 215.5-226.0 213.3-224.9    209.6-219.0    195.0-205.2
builder's skew (ps)                          19.4        10.6        11.6           9.5            10.2
clock wire (um)                              5867        6127        5984           5910           5834
mean arrival at SS, clock tree stage (ps)    205.9       216.0       216.2          208.6          203.7
mean arrival at FF, clock tree stage (ps)    122.3       132.2       130.7          126.0          125.4
setup at SS, clock tree stage (ps)           +5.6        +7.7        +6.3           +18.9          +18.5
hold, clock tree stage (ps)                  +9.2        +8.8        +9.1           +10.0          +10.0
hold buffers, clock tree stage               1,177       960         1,085          867            1,051
clock power, clock tree stage, estimate (mW) 2.506       3.030       not run        not run        not run
clock buffers, final                         232         255         238            238            213
hold buffers, final (``hold*``)              1,372       1,187       1,315          1,183          1,309
mean insertion at SS, sign-off (ps)          187.1       204.5       198.5          193.5          189.5
mean arrival at FF, sign-off (ps)            110.6       125.6       119.6          116.6          116.3
insertion at FF in the timing view (ps)      106.9       122.4       116.9          112.0          114.0
clock skew, sign-off (ps)                    32.0        27.8        22.8           23.5           25.6
port skew, sign-off (ps)                     17.8        17.2        13.2           15.5           14.8
setup at SS, sign-off (ps)                   +15.2       +26.4       +3.0           +10.9          +11.1
hold, sign-off (ps)                          +7.9        +1.9        +9.5           +10.0          +5.0
unit: clock tree, sign-off power (mW)        2.278       2.776       2.616          2.515          2.394
unit: clock gates, sign-off power (mW)       0.118       0.153       0.148          0.102          0.164
partition power, sign-off (mW)               21.090      22.838      22.612         22.535         22.452
============================================ =========== =========== ============== ============== ==============

The proposed tree has release 2.0's depth and 25 fewer buffers than the working tree. Its tree unit takes 2.394 mW against the aim of 2.51 mW, 0.222 mW less than the working tree. Its mean insertion at SS is 189.5 ps, 2.4 ps later than release 2.0 and 9.0 ps earlier than the working tree. Sign-off passes setup and hold at every mode and corner. The worst hold is ``scan_in[0]`` into ``w1[20]`` SI at +5.0 ps, the path that failed in attempt 2. The worst setup is a register path into lane 2's ``acc_q[25]`` at +11.1 ps, where the working tree's was ``win_in[22]`` at +3.0 ps. Port skew (limit 37.0 ps) and clock skew stay within their limits.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The proposed build has 1,309 hold buffers against the aim of 1,187. The working tree already has 1,315. On one placement, three trees of similar skew ended with 1,183, 1,309 and 1,367, and the count does not follow the tree's depth or size. In the proposed build 301 chains of hold buffers end at scan inputs and 265 at data inputs, and most buffers come from the repair at the clock tree stage (867 to 1,051 in the three builds). The tree's settings therefore do not control the count. Its levers lie in the repair, whose 10 ps margin sits on many scan and port paths of about that slack, and in the hold cell, which is ``BUFx2`` alone because the ``HB1xp67`` to ``HB4xp67`` hold cells fall under the don't-use pattern ``*xp*``. Neither was changed here.
* The 40 um tree meets the hold-buffer aim but misses the power aim by 0.005 mW (2.515 mW).
* Only the slack, clocks, electrical and power checks of sign-off were run, on the partition alone. The flow's power estimate at the clock tree stage was not run.
* The 1351.68 MHz top was not rebuilt against the new views in this study, and flat timing was not run. Release-11 later did both (r31-top-tree-1). The top's own ``cts.tcl`` reads its constraints before the estimate after its tree too, and it was not examined.
* The tree's depth depends on the placement. On attempt 2's placement the same clusters of 40 um gave 210 buffers, and on this one 234.
