part-signoff-2: whole sign-off run on the routed partition
==========================================================

The second whole sign-off run read the layout of ``part-route-5`` (router from M2, balanced
macro clocks). It took 688 s on 4 cores and ended in ``SIGNOFF FAIL`` with 26 checks passed and
one failed, the same structure item as in ``part-signoff-1``:

::

   FAIL  structure    5 of 6 items passed, 25 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": bc_coef[28], bc_coef[29], bc_coef[30], bc_coef[31]
   PASS  routing      6 of 6 items passed, 133 s
   PASS  drc          3 of 3 items passed, 670 s

The run was made with ``--record``, which wrote the partition's rows of ``runs/signoff.csv``.

=============================== =================== ===================
Figure                          ``part-signoff-1``  ``part-signoff-2``
=============================== =================== ===================
setup slack, func SS            14.4 ps             14.8 ps
setup slack, func TT / FF                           77.2 ps / 112.3 ps
setup slack, shift SS                               5,604 ps
hold slack, func FF                                 10.3 ps
hold slack, worst               5.5 ps              10.3 ps
clock arrival (mean), SS                            208.3 ps
clock arrival (mean), TT / FF                       156.6 ps / 127.2 ps
clock skew                                          13.1 ps
clock slew at registers, TT                         18.0 ps
port register skew                                  6.5 ps
router markers                  7                   0
DRC deck markers                16                  0
power                           40.0 mW             40.0 mW
IR drop, fed at the M5 pins     0.375%              0.375%
utilization                                         56.8%
cell area                       3,411.1 um2         3,411.1 um2
=============================== =================== ===================

Figures are from each run's report. Hold and setup in shift equal func at every corner except
setup.

Drop at the landing points
--------------------------

Both whole runs fed the supplies over the partition's M5 pins, which the configuration leaves
as the default. Run ``part-signoff-ir-1`` checked ``ir`` alone on the same layout with a trial
copy of the configuration that includes the landing points of the top's via stacks (360 VDD and
330 VSS points, 10.8 um apart on each strap, from the top's grid):

::

   PASS  ir           2 of 2 items passed, 225 s
           note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 330 points of power.sources

The worst drop was 3.75 mV on VDD and 3.69 mV on VSS at 0.70 V (0.54%, against the partition's
share of 1.0%). The macros' power in that analysis is their Liberty power with 2.0 mW added,
about 8.7 mW each, more than the 2.0 mW of the specification, so the figure is conservative.

The picture ``runs/pvpu_part_routed.png`` is this layout, drawn by ``flow/part/picture.tcl``
(``make build/pvpu_part/final/pvpu_part.png``) with the supply nets and M1 and M2 hidden.

Allowance for the reserved bits
-------------------------------

The configuration then took an ``[[allow]]`` entry for the four unread inputs. Run
``part-signoff-3`` read the same layout (the flow rebuilt the same DEF after the last edits of
its scripts, byte for byte) and ended in ``SIGNOFF PASS`` with 28 checks passed, in 777 s on 4
cores. Its figures equal those of ``part-signoff-2`` above, and its record check held them
within 2% of ``runs/signoff.csv``. The configuration still feeds the drop analysis at the M5
pins; ``part-signoff-ir-1`` is the analysis at the landing points.
