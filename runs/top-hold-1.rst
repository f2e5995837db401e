top-hold-1: the top's worst hold path at FF
============================================

In release-3, sign-off gave ``pvpu_top`` and ``pvpu_top_eco2`` +2.4 ps of hold at FF, while the flat timing of the same run read +5.2 ps and the partition +10.3 ps. The worst endpoint at sign-off is a scan link inside the top, in the strip above ``u_part2``. Its start is ``u_strip2.up_rdata[116]$_DFF_P_`` and its end is the SI pin of ``u_strip2.bc_wdata[80]$_DFF_P_``, with a bare wire between QN and SI. It is the same path, at the same slack, in ``func`` and ``shift`` and in both top configurations. No partition view lies on it. In ``func`` it carries no data, but it is still timed there, because the kit's ``SDFHx1`` has one SI hold check without a condition on SE. From ``build/signoff/pvpu_top/timing/func/FF/hold.rpt`` of release-3::

   Startpoint: u_strip2.up_rdata[116]$_DFF_P_
   Endpoint: u_strip2.bc_wdata[80]$_DFF_P_
                       0.0270    0.0045    0.1657 ^ u_strip2.up_rdata[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    5.9683    0.0418    0.0538    0.2195 v u_strip2.up_rdata[116]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0420    0.0013    0.2208 v u_strip2.bc_wdata[80]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
       12   42.2407    0.0506    0.0221    0.1299 ^ clkbuf_5_9__f_clk/Y (BUFx5_ASAP7_75t_L)
       16   15.8711    0.0218    0.0767    0.2065 ^ clkbuf_leaf_129_clk/Y (BUFx8_ASAP7_75t_L)
                       0.0259    0.0052    0.2117 ^ u_strip2.bc_wdata[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2197   clock uncertainty
                                -0.0056    0.2141   clock reconvergence pessimism
                                 0.0043    0.2183   library hold time
                                           0.0024   slack (MET)

The two flip-flops hang on different branches of the top's tree, which part after ``clkbuf_1_1_0_clk``. The launch comes through ``clkbuf_2_4_0_clk`` and ``clkbuf_leaf_158_clk``. The capture comes through ``clkbuf_5_9__f_clk``, whose 42 fF net to ``clkbuf_leaf_129_clk`` alone takes about 43 ps, so the capture clock arrives 46 ps after the launch. The scan flip-flop's 54 ps from clock to QN and 1.3 ps of wire cover that skew, the 8 ps hold uncertainty and the 4.3 ps hold time with 2.4 ps to spare, after a 5.6 ps credit for the common clock path. The same endpoint reads +31.4 ps at SS and +15.2 ps at TT, so the margin is short only at FF.

The flat timing's worst hold at FF is another scan link inside the top, from ``u_sequencer.hub_wdata[0]$_SDFF_PP0_`` through the hold buffer ``hold12878`` to the SI pin of ``u_smp_fifo.g_slot[2].word[65]$_DFF_P_``, at +5.2 ps in ``func`` and ``shift``. The top's own final timing in release-3 has the same path at the same figure, and sign-off reads it at +4.9 ps.

Margin of the hold repair
-------------------------

The top repairs hold at both corners with 5 ps of margin, in three places: ``repair_timing -hold -hold_margin 5`` after the clock tree (``flow/top/cts.tcl``), the same on the global routes, and ``repair_routed_timing -setup_margin 5 -hold_margin 5`` on extracted parasitics (both in ``flow/top/route.tcl``). The partition's repair uses ``hold_margin 10`` (``flow/part/route_settings.tcl``, used by ``flow/part/cts.tcl`` and ``flow/part/route.tcl``), which is kept for the cluster's flat timing. Neither ``flow/top.mk`` nor the ``Makefile`` sets another hold margin. The routed repair in release-3 ended at the flat timing's endpoint (``build/pvpu_top/route/route.log``)::

           0 |       0 |       0 |            0 |    +0.0% |  -0.156 |  -0.156 | u_strip2.bc_uop\[32\]$_DFF_P_/SI
       final |       0 |       6 |            0 |    +0.0% |   5.101 |   0.000 | u_smp_fifo.g_slot\[2\].word\[65\]$_DFF_P_/SI
   [INFO RCX-0911] Round 1 kept: setup slack 0.000, total 0.000, hold slack 5.114, pins at or over limits 1.

Cause
-----

The repair never worked on the sign-off endpoint. On the flow's own extraction the hop reads +7.0 ps, above the 5 ps margin, so no buffer was added. Sign-off extracts the layout again with its own extractor, with via resistance set and couplings under 0.1 fF grounded. That extraction finds 63.10 pF of wire over the top, 7% less than the 67.99 pF of the flow's SPEF. On this hop the QN net falls from 5.51 to 4.71 fF and the launch leaf net from 6.01 to 5.42 fF, so the launch clock and the clock-to-QN both come earlier. The capture branch barely moves, because its long resistive net grows slower while its buffers grow faster. Together this takes 4.5 ps from the hop.

A short timing session read the final database of release-3 at FF in ``func``, one corner loaded, with the partition's FF view, once with the flow's SPEF and once with sign-off's:

=================================== =============== =============== ===============
Step on the path                    Flow's SPEF     Sign-off's SPEF Change
=================================== =============== =============== ===============
launch clock at CLK                 167.86 ps       165.78 ps       -2.08 ps
clock to QN and wire to SI          57.38 ps        55.10 ps        -2.28 ps
data arrival                        225.24 ps       220.88 ps       -4.36 ps
capture clock at CLK                212.12 ps       211.77 ps       -0.35 ps
common path credit                  -5.68 ps        -5.64 ps        +0.03 ps
library hold time                   3.79 ps         4.28 ps         +0.49 ps
slack                               +7.01 ps        +2.48 ps        -4.54 ps
=================================== =============== =============== ===============

Sign-off's own report gives +2.447 ps, 0.03 ps below this session's. The flat netlists of both levels gave the same figures, +7.01 ps with the flow's top SPEF and +2.48 ps with sign-off's, so the step from the partitions' views to the flat netlist plays no part on this path. Over the 642 worst hold endpoints in both readings, sign-off's extraction reads 0.6 ps less on average. The largest losses are the scan links in ``u_strip2``:

================================================ ========== ========== =========
Endpoint (SI)                                    Flow       Sign-off   Change
================================================ ========== ========== =========
``u_strip2.bc_wdata[61]$_DFF_P_``                +11.99 ps  +6.12 ps   -5.88 ps
``u_strip2.bc_wdata[80]$_DFF_P_``                +7.01 ps   +2.48 ps   -4.54 ps
``u_strip2.up_rdata[79]$_DFF_P_``                +9.88 ps   +5.71 ps   -4.17 ps
``u_strip2.up_rdata[87]$_DFF_P_``                +8.01 ps   +4.00 ps   -4.01 ps
``u_smp_fifo.g_slot[2].word[65]$_DFF_P_``        +5.15 ps   +4.89 ps   -0.26 ps
================================================ ========== ========== =========

The top ended below the partition because its margin is half the partition's, and because the gap between the flow's extraction and sign-off's reaches 4 to 6 ps on these strip links. With the partition's 10 ps the repair would have taken up this hop, which it read at 7.0 ps, although that was not tried here. The largest gap seen, 5.9 ps, is more than the top's 5 ps margin, so a strip link that the repair left at exactly 5 ps could read a miss at sign-off. Sign-off finds no miss in this layout. The layout was not changed in this run.

Partition views
---------------

The partition's views are written each corner in a session of its own. The ``Makefile`` rule for ``pvpu_part_%.lib`` runs ``flow/part/timing_model.tcl`` once per corner with that corner's libraries alone, and ``view_ff.log`` of release-3 reads only the FF cell libraries. The views' constraints set no driving cell. The FF view carries fast delays, at 0.56 to 0.62 of the SS view's, and its hold checks are about two thirds of the SS ones:

=================================== ============== ============== =======
Arc of ``pvpu_part`` (first entry)  FF             SS             FF/SS
=================================== ============== ============== =======
``clk`` min_clock_tree_path, rise   110.11 ps      180.27 ps      0.61
``clk`` max_clock_tree_path, rise   127.09 ps      203.72 ps      0.62
``clk`` to ``win_out[56]``, early   183.77 ps      327.06 ps      0.56
``clk`` to ``scan_out[4]``, early   171.22 ps      296.99 ps      0.58
``clk`` to ``up_sum[0]``, early     172.76 ps      302.20 ps      0.57
hold of ``win_in[56]``, rise        87.17 ps       129.44 ps      0.67
=================================== ============== ============== =======

The hold checks at the partitions' pins are far from binding at sign-off, with ``u_part2/win_in[56]`` at +51.4 ps and ``u_part0/bc_coef[21]`` at +53.9 ps the lowest at FF.

What was read and run
---------------------

Read: sign-off's ``report.json``, ``hold.rpt`` and ``sta.tsv`` of both top configurations at each mode and corner, its ``parasitics`` folder and the timing script it ran; the top's ``cts``, ``route`` and ``final`` reports and logs; the flat timing's reports with the frozen and with the ECO partition; the partition's views and their logs. All are from release-3's build folder, whose partition views are byte-identical to those of the current build. Run: the timing session above and the flat session of both levels at FF in ``func``, each with the flow's and with sign-off's top SPEF, and a comparison of the views' arcs, all from short scripts in ``build/top_hold/``, which the repository does not keep.

Not checked: the ``shift`` mode and the SS and TT corners in these sessions, since sign-off's own reports already give them; the two-corner session of the routed repair, whose figure for this endpoint is not printed; where the two extractors differ beyond the total and a few nets; and the cause of the 0.03 ps between sign-off's report and this session's. Sign-off was not run.
