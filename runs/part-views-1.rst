part-views-1: views of the routed partition
===========================================

The LEF and the SS, TT and FF Liberty views of ``pvpu_part`` were written from the layout of
``part-route-5``, each corner in a session of its own, from the extracted parasitics of the
finishing stage and the views' constraints, which set no driving cell.

The LEF holds the 574 signal pins (446 on M5 at the north edge, 64 on M4 on each of the west and
east edges), the VDD and VSS straps on M5 as supply pins, and one obstruction over the whole
outline on each of M1 to M5 and the implant layers. The top therefore routes over the partition
on M6 and M7 only.

Each Liberty view holds a setup and a hold arc to ``clk`` for 277 inputs, clock-to-output arcs
for the outputs, the clock pin's pulse width and period, and the tree's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``.

The views leave out:

* every path inside the partition, which only the partition's own sign-off and the flat timing
  of the cluster judge
* the shift mode, since the views' constraints hold ``scan_en`` and ``test_mode`` at 0, so
  ``scan_en`` and ``test_mode`` have no arcs
* power, so the top's power analysis takes the partition's own run
* clock uncertainty and the port budgets, which are constraints of the top
* crosstalk, which the flow does not analyse, and antenna data, which ASAP7's rules do not have
