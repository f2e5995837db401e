release-12: release 4.0, the rectangular derivative, make signoff of all three builds from a clean clone
========================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-12`` ran on a fresh clone of commit 6166bc8 beside the locked limits, with an empty build folder, from 05:38 to 08:49, and ended with ``== every step passed`` and exit 0. Nothing came from an earlier build. All five levels ran under ``--release``, since ``signoff/pending`` is empty. For its first 12 minutes the test command ran beside it on the same machine (11.4 minutes, passed), and from 05:52 for about 20 minutes a rebuild of release 3.1's layouts from commit 96a5606 (below).

=============================================== ========= ================================================================
Step                                            Ended     Outcome
=============================================== ========= ================================================================
1228.8 MHz: partition and top to GDS            05:54     built; the final DEFs equal release-5's byte for byte
``signoff/pvpu_part.toml --release``            06:07     SIGNOFF PASS, 29 passed, ``lock`` and ``record`` included
``signoff/pvpu_top.toml --release``             06:35     SIGNOFF PASS, 30 passed
own checks, power report, whole-run power,      06:46     all pass, each planted fault fails as it must
hold gap, planted faults, ``make handoff``                release 2.0 written
1351.68 MHz: partition and top to GDS           06:58     built; the final DEFs equal release 3.1's (below)
``signoff/pvpu_part_1352.toml --release``       07:08     SIGNOFF PASS, 29 passed
``signoff/pvpu_top_1352.toml --release``        07:39     SIGNOFF PASS, 30 passed
own checks, planted faults,                     07:55     all pass; release 3.1 written into ``build/handoff_1352``
``make handoff GRADE=1352``
rectangle: top to GDS on the 1228.8 MHz         07:57     built; the final DEF equals rect-2's
grade's partition
``signoff/pvpu_top_rect.toml --release``        08:24     SIGNOFF PASS, 30 passed, ``record`` and both goals included
own checks of the rectangle, planted faults     08:49     all pass, each planted fault fails as it must
``make OUTLINE=rect handoff``                   08:49     release 4.0 written into ``build/handoff_rect``; ``MANIFEST``
                                                          names release 4.0 and both levels' ``SIGNOFF PASS`` under the
                                                          release bars; the abstract equals its committed reference
``abstract-negative``, rectangle and L          08:49     the abstract checks fail on a moved pin and a changed size
=============================================== ========= ================================================================

Step end times are the times of each step's last file. The L's final DEFs of the 1228.8 MHz grade equal ``doc/abstract/release_2.0_defs.sha256``. Release-11's build folder was not kept, so release 3.1's DEFs were rebuilt on the same day from a fresh clone of 96a5606 (``make GRADE=1352 THREADS=8 top-final``, empty build folder), whose final DEFs equal this run's byte for byte. Their checksums are now in ``doc/abstract/release_3.1_defs.sha256``. That rebuild is not release-11's own build, and the equality with release-11 rests on the flow's repeating at a fixed thread count, which release-9, release-10 and release-11 showed. The rectangle's final DEF (``db011b2a...``) equals that of the working folder's build of the same morning (04:44), from which the sign-off record of ``pvpu_top_rect`` was written (commit 6166bc8), and its sign-off figures equal those of rect-2.

Before this run the record check of the derivative had no row, so a sign-off under ``--release`` would have failed on it. The row was written by ``signoff run --record`` on the working build: the first call ran before the partition's own sign-off and failed power, drop and levels for want of the partition's report. It wrote 16 figures without ``power_mw``, and a second call with ``--only power,ir,levels,goals`` after the partition's sign-off added 96.856 mW. Those two calls are not sign-off verdicts; this run's is.

Release 4.0 against release 2.0
-------------------------------

Both columns come from this run: release 2.0 is the L's top of the 1228.8 MHz grade and release 4.0 the rectangle, around the same partition. Every figure of both, item by item, is in ``release-12-compare.rst`` (``scripts/release_compare.py --grades``, since the two tops are compared by the rows for grades). The main rows, with the figures that the comparison does not hold:

=============================================== ==================== ====================
Figure                                          Release 2.0 (L)      Release 4.0
=============================================== ==================== ====================
bounding box                                    295.38 x 282.96 um   295.38 x 185.76 um
die area, sign-off (``die_area_um2``)           83,581 um2 box;      54,869.8 um2
                                                62,686 um2 own
the top's own area outside the partitions       30,157.3 um2         22,498.0 um2
the top's own utilization, final                14.9%                19.2%
placed cells of the top                         20,805               19,844
cell area of the top                            3,676.4 um2          3,504.6 um2
wire length, vias                               375,448 um, 261,839  275,755 um, 228,383
hold buffers, repair buffers                    1,259, 6,526         1,128, 5,625
clock cells                                     295                  311
mean insertion of the top's registers, SS, FF   289.2, 160.3 ps      299.7, 170.9 ps
spread of the top's registers, SS, FF           23.9, 17.3 ps        20.5, 14.9 ps
sign-off clock skew, port skew at SS            23.9, 10.8 ps        22.3, 11.4 ps
sign-off clock latency                          287.4 ps             301.5 ps
top setup at SS, hold at FF                     +40.6, +7.5 ps       +65.1, +8.1 ps
flat, setup at SS, hold at FF                   +20.6, +8.1 ps       +20.6, +8.4 ps
window link, worst hop, flat SS                 +217.9 ps            +211.9 ps
``u_part3`` into ``win_wrap``, flat SS          +102.9 ps            +234.2 ps
``win_wrap`` into ``u_part0``, flat SS          (in the hop above)   +176.7 ps
lockup latches, worst setup in, out             +54.0, +40.6 ps      +65.2, +65.1 ps
lockup latch borrow                             none                 none
power over the FIR window, cluster              97.423 mW            96.856 mW (goal 97.69)
the top's own, FIR window                       13.062 mW            12.495 mW
power over the whole run, cluster               58.669 mW            58.357 mW
static drop of the top, VDD, VSS                0.581, 0.855%        0.434, 0.625%
=============================================== ==================== ====================

The own areas and utilizations are ``make stats`` on the final layouts (``scripts/cell_stats.py``): the top's own cells, taps and macros in its core outside the four partitions. The comparison's "utilization" row is sign-off's ``utilisation_pct`` over each die and is not this figure. Insertion and spread are the flat script's clock lines of the extracted layouts (``build/flat*/flat_func_ss.txt`` and ``_ff``). The window hops and ``win_wrap`` are the flat script's lines. For release 2.0 the worst window figure is the comparison's class "win_wrap, flat" (+102.9 ps); in release 4.0 no endpoint of that class is among the flat run's listed endpoints, so the comparison shows "none listed", and the table gives the flat script's own lines.

Setup at SS by class is in the comparison. Hold at FF by class, from sign-off's endpoint tables (``scripts/timing_classes.py --hold``), worst endpoint in ps:

=============================== ============ ============
Class                           2.0          4.0
=============================== ============ ============
top ports                       7.5          8.7
FIFOs                           7.7          8.3
sequencer and decode            8.3          8.1
final reduction                 8.7          9.0
strips                          8.9          8.3
win_wrap, flat                  8.9          11.0
APB and handshake               14.2         13.7
other (spares, latches)         14.8         11.4
coefficient store               19.2         13.3
strips into the partitions      53.5         49.3
partition, other                73.9         73.5
clock-gate enables              77.4         92.5
=============================== ============ ============

No endpoint of either top is under 0 at FF. The flow reads -0.3 to +1.6 ps more hold than sign-off at the rectangle's 50 worst FF endpoints (-0.1 to +2.4 ps in the L), within the routed repair's margin (``make hold-gap``).

Power by unit over the FIR window (mW, from the comparison): the strips above ``u_part2`` and ``u_part3`` fall from 0.906 and 0.821 to 0.672 and 0.679, since they no longer reach across the notch; the repair buffers fall from 0.902 to 0.740 and the clock tree from 1.787 to 1.726; ``win_wrap`` rises from 0.100 to 0.130, and the sequencer from 0.722 to 0.734. The partitions' 84.361 mW and the coefficient macros do not change.

Lockup latches
--------------

Setup at SS in ``func`` of each latch's two hops, from sign-off's endpoint tables of this run (``scripts/lockup_hops.py``), in ps:

================= ======== ======== ======== ========
Latch             2.0 in   2.0 out  4.0 in   4.0 out
================= ======== ======== ======== ========
scan_lockup_0_0   187.9    109.9    166.5    129.8
scan_lockup_0_1   194.5    91.5     212.1    69.8
scan_lockup_0_2   145.1    77.7     226.9    105.7
scan_lockup_0_3   137.8    74.7     157.1    85.8
scan_lockup_0_4   163.9    70.7     122.1    73.9
scan_lockup_0_5   105.7    74.6     124.4    82.8
scan_lockup_0_6   111.8    99.6     106.3    106.9
scan_lockup_0_7   82.6     95.1     136.8    100.3
scan_lockup_1_0   102.6    139.8    104.8    143.9
scan_lockup_1_1   117.4    70.6     94.8     91.8
scan_lockup_1_2   111.7    102.0    96.7     98.7
scan_lockup_1_3   100.4    62.6     101.4    83.7
scan_lockup_1_4   107.3    76.1     95.9     74.7
scan_lockup_1_5   109.4    58.4     105.4    76.0
scan_lockup_1_6   104.0    103.2    103.4    124.3
scan_lockup_1_7   99.8     99.1     85.4     99.5
scan_lockup_2_0   77.4     72.0     108.3    118.6
scan_lockup_2_1   61.0     54.9     84.3     68.0
scan_lockup_2_2   87.2     66.3     90.0     79.7
scan_lockup_2_3   90.8     56.9     89.6     65.1
scan_lockup_2_4   64.5     42.5     91.8     77.6
scan_lockup_2_5   58.5     40.6     87.1     88.3
scan_lockup_2_6   75.5     63.9     86.5     91.3
scan_lockup_2_7   74.2     62.0     65.2     86.6
scan_lockup_3_0   66.4     94.7     96.0     123.2
scan_lockup_3_1   72.4     68.6     86.3     71.6
scan_lockup_3_2   63.0     75.9     92.3     80.3
scan_lockup_3_3   54.0     69.3     93.0     68.3
scan_lockup_3_4   76.9     46.9     82.9     74.6
scan_lockup_3_5   85.7     52.5     91.5     81.3
scan_lockup_3_6   75.1     76.5     95.3     96.7
scan_lockup_3_7   65.1     75.3     95.0     84.7
================= ======== ======== ======== ========

No latch of either top is at 0 ps, and the largest borrow in both setup reports is 0.0 ps, so the derivative has no borrow and no regression against release 2.0 here.

The rectangle's own checks
--------------------------

They ran at the 1228.8 MHz period on the rectangle's final layout and netlists: four-state reset of the top and the partition, latency counts (4 and 4 in all partitions), scan shift through the top's 9 chains with the 32 lockup latches and the partition's 8 on the final netlists, Vt share (0% SLVT) and utilization, the rectangle's floorplan rules, the supply landings of its bumps file, the drop across the levels (VDD 0.434% and VSS 0.625% of the top's 2.0% share), flat timing in ``func`` and ``shift`` at SS and FF with its check at a period cut by 14%, which fails as it must, the power tables by unit, the whole-run power and the hold gap. The planted faults of the floorplan check (raised die, notched die, sunk macro, stray cell, wide channel), of the scan check (a lost lockup latch, a cut scan link), of the landings (a moved landing), of the drop split and of the hand-off each failed as they must.

What failed or went unchecked
-----------------------------

* Release 3.1's byte equality is against a rebuild of its commit on the same day, not against release-11's files, which are gone with that machine.
* The run shared the machine with the test command and the rebuild of 96a5606 for its first 35 minutes. The layout tools run at a fixed thread count, and every DEF equals its reference, but the step times are longer than on an idle machine.
* The ``pclk`` model gap of the rectangle's hand-off (integration notes) and the partitions' later arrival at FF (rect-tree-1) stay open.
