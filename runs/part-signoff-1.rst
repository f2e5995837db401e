part-signoff-1: first whole sign-off run of the partition
=========================================================

The first whole sign-off run of ``pvpu_part`` read the layout of ``part-route-2`` (the flow
through clock tree, routing, fill and GDS). It took 683 s on 4 cores and ended in
``SIGNOFF FAIL``, with 24 checks passed and four failed:

::

   FAIL  structure    5 of 6 items passed, 20 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": bc_coef[28], bc_coef[29], bc_coef[30], bc_coef[31]
   FAIL  routing      5 of 9 items passed, 284 s
           fail rules/Corner_Spacing/M1: 2 ...
           fail rules/Corner_Spacing/M4: 1 ...
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Metal_Spacing/M4: 1 ...
   FAIL  drc          3 of 4 items passed, 672 s
           fail rule/V0.M1.AUX.3: 16 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pvpu_part: run once with --record, and commit it

Timing, clocks, electrical limits, LVS, equivalence with the synthesized netlist and the RTL,
gate-level simulation, power and IR drop passed:

=========================== ==================== ==========================================
Figure                      ``part-signoff-1``   Note
=========================== ==================== ==========================================
setup slack                 14.4 ps              worst over modes and corners
hold slack                  5.5 ps               a ``bc_*`` input with 0 ps minimum delay
power                       40.0 mW              workload run, macros at 2.0 mW each
cell area                   3,411.1 um2          without fill, decap and taps
core area                   8,058.7 um2
wire length                 123,450 um
=========================== ==================== ==========================================

The IR check passed with the supplies fed over the whole length of the partition's 30 M5
straps of each net, because the configuration does not yet name the landing points of the
top's via stacks. That figure is optimistic and is not the specification's analysis.

Causes and fixes
----------------

The routing and DRC markers came from detailed routing on M1 and were cured by starting the
router at M2 (record ``part-route-2``, run ``part-route-5``). The unread bits are ``scale[7:4]`` of the coefficient word,
which the specification reserves as zero, so the partition reads only ``bc_coef[27:0]``; the
configuration needs an allowance for them. The record check needs a run with ``--record``.
