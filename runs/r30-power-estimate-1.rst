r30-power-estimate-1: the flow's power estimate for each grade, and for the top
================================================================================

The flow's power estimate (``make power-estimate``) covered only the partition, at the 1228.8 MHz period. Release 2.0 estimated the top's changes from the Liberty energy of the pins that they stop (r20-power-1). The estimate now follows ``GRADE`` and also covers the top and the cluster, which it counts in the same way as sign-off.

How it works
------------

For each level, the workload bench runs twice with the stage's netlist. The first run covers the whole workload and must pass, and it gives the FIR window. The second run ends at the end of the window, and the simulator writes the pin activity from the window's start. report_power then reads that activity on the stage's layout at the typical corner, with the grade's functional constraints. At placement the clocks are ideal and the parasitics come from placement. After the clock tree the clocks are propagated. At the final stage the level's own extraction is read. The specification's fixed macro figures come from the grade's sign-off configuration (``[power] macro_mw``), 2.0 mW per register-file macro and 1.2 mW per coefficient macro. Each figure is added to that macro's Liberty power, as sign-off does.

For the partition, its netlist sits in all four partitions and the activity is that of ``u_part0``. For the top, the top's netlist has the partitions' RTL in the boxes, as in sign-off's power run of the top, and the activity is that of the top's own cells. The top's layout reads the partition's abstract and its typical timing model. The model has no power data. report_power still gives it the switching power of the top's nets that it drives, and the estimate takes that out, as sign-off does. The cluster is the top's own power plus four times the partition's estimate from the same run. The window must match between the two.

=====================================  ==================================  =======================================
Variable                               Default                             Use
=====================================  ==================================  =======================================
``LEVEL``                              ``part``                            ``top`` adds the top and the cluster
``POWER_STAGE``                        ``final``                           ``place``, ``cts`` or ``final``
``POWER_ROOT``                         ``$(BUILD)/powerest$(GS)``          output folder of the grade
``POWER_RUN``                          ``$(POWER_STAGE)``                  run folder under ``POWER_ROOT``
``POWER_DEF``, ``POWER_SPEF``          the grade's partition at the stage  another partition layout
``POWER_TOP_DEF``, ``POWER_TOP_SPEF``  the grade's top at the stage        another top layout
``POWER_PART_VIEWS``                   ``$(PART_ABSTRACT)``                the partition's LEF and typical Liberty
``POWER_PERIOD_NS``                    ``$(CLK_PERIOD_NS)``                the bench's clock period
=====================================  ==================================  =======================================

The partition's report is ``power.txt`` in the run folder. The top's report is ``top/power.txt`` and the cluster's is ``top/cluster.txt``.

Release 2.0 against sign-off
----------------------------

The estimate ran on copies of release 2.0's clean build (release-5) with ``POWER_RUN=rel5-place``, ``rel5-cts`` and ``rel5-final`` and the variables above pointing at the copies. Nothing was rebuilt. The bench passed with the top's netlist at every stage. A fourth run, ``rel5-final-signoff-spef``, read sign-off's own typical extraction of both levels instead of the flow's.

From the top's final report::

    total               8.062     2.429     0.268    10.759
    block, 4 x pvpu_part, taken out              0.083 mW
    macro, 2 x fakeram7_256x32 at 1.2 mW         2.400 mW
    total with that figure                      13.159 mW

=================================  ===========  ===========  ===========
Top's own (mW, FIR window)         Estimate     Estimate,    Sign-off
                                                sign-off's
                                                extraction
=================================  ===========  ===========  ===========
internal                           8.062        8.062        8.060
switching                          2.429        2.335        2.334
leakage                            0.268        0.268        0.268
macro figures (2 x 1.2)            2.400        2.400        2.400
total                              13.159       13.064       13.062
clock                              1.870        1.821        1.821
sequential                         4.156        4.150        4.148
combinational                      1.170        1.130        1.130
macro, Liberty and figures         5.963        5.963        5.963
=================================  ===========  ===========  ===========

=================================  ===========  ===========  ===========
Partition (mW, FIR window)         Estimate     Estimate,    Sign-off
                                                sign-off's
                                                extraction
=================================  ===========  ===========  ===========
internal                           7.905        7.904        7.903
switching                          4.764        4.661        4.660
leakage                            0.527        0.527        0.527
macro figures (4 x 2.0)            8.000        8.000        8.000
total                              21.196       21.092       21.090
=================================  ===========  ===========  ===========

=================================  ===========  ===========  ===========
Cluster (mW, FIR window)           Estimate     Estimate,    Sign-off
                                                sign-off's
                                                extraction
=================================  ===========  ===========  ===========
internal                           39.681       39.678       39.673
switching                          21.485       20.978       20.973
leakage                            2.376        2.376        2.376
macro figures                      34.400       34.400       34.400
total                              97.942       97.433       97.423
macro, as sign-off groups it       90.746       90.331       90.324
=================================  ===========  ===========  ===========

The estimate is 0.52 mW (0.5%) above sign-off's 97.42 mW for the cluster. The top's own share is 0.10 mW of that, and each partition's is 0.11 mW. All of it is switching power. With sign-off's extraction the figures agree within 0.01 mW at both levels, so the gap is between the flow's extraction and sign-off's. Release 1.1's partition showed the same (48.41 against 48.28 mW, r20-power-1).

============  ===========  ===========  ===========
Stage (mW)    Partition    Top's own    Cluster
============  ===========  ===========  ===========
placement     19.439       11.363       89.120
clock tree    21.337       12.936       98.283
final         21.196       13.159       97.942
sign-off      21.090       13.062       97.423
============  ===========  ===========  ===========

The partition's three reports for the 1228.8 MHz grade are identical, line for line, to those of the earlier estimate of release 2.0 (r20-power-1). The grade's folder is still ``build/powerest``.

What it does not cover
----------------------

* Glitch power is not counted, because the activity comes from a run without cell delays, as in sign-off.
* Neither level counts the top's nets that the partitions drive, 0.083 mW at the final stage, and sign-off leaves them out too. The partition counts each of its outputs with the 5 fF load from its constraints.
* The fixed macro figures and the macros' typical-only models make every figure here an estimate, as in sign-off.
* The 1351.68 MHz grade's top has no layout yet, so its estimate has not been run. Its commands were only checked with ``make -n``. The grade's partition estimate ran once, as a check of the interface, on a copy of the grade's final partition layout taken while that work was in progress. That run gave 23.01 mW over 2,867 ns at 0.7398 ns, SLVT cells included. It is not a release figure.
* Each failure check was seen to fail once on a bad input: a block or a macro with a fixed figure that has no instance, activity on fewer than 95% of the pins (wrong scope), windows that differ between the levels, an unread line in a figures file, a configuration without ``macro_mw``, and the model's tied-pin warnings when they are not let pass.
