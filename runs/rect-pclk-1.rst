rect-pclk-1: the rectangle's pclk tree path in its timing models against the clock report
=========================================================================================

Release 4.0's hand-off models give ``pclk`` tree paths of 75.1 to 81.8 ps at SS and 43.7 to 47.5 ps at FF at a 20 ps edge, where the rectangle's clock report gives a mean arrival of 96.3 and 49.8 ps at the APB registers (release-12). The top's final database of a clean build of 6166bc8 (DEF ``db011b2a4339fd88...``, equal to ``doc/abstract/release_4.0_defs.sha256``) was timed in the layout tool in the session that ``flow/top/views.tcl`` sets up, once with the views' constraints (``pvpu_top_views.sdc``, no driving cell) and once with the functional sign-off constraints (``pvpu_top_func.sdc``), at SS, TT and FF on the partition's view of each corner. The arrival of every ``pclk`` register's clock pin was read early and late, with the 5% OCV and without it, and with ``set_input_transition`` on the pin at the model's edges. The same was done on release 2.0's final top (DEF equal to ``doc/abstract/release_2.0_defs.sha256``). The models were written again by ``flow/top/views.tcl`` with the hand-off's settings, and their ``pclk`` tree paths are the figures that the integration notes give from release-12's hand-off.

Sinks
-----

Both figures cover the same 124 registers, the ``pclk`` flip-flops of chain 8 (121 ``SDFHx1`` and 3 ``SDFHx2``). ``all_registers -clock pclk -clock_pins`` and the clock report's rising edge-triggered set are the same list, and ``pclk`` has no clock gate or latch. The model's ``min_clock_tree_path`` is the earliest early arrival and its ``max_clock_tree_path`` the latest late arrival of these registers without OCV, to 0.01 ps at the table's edges tried (0 and 20 ps at SS, 20 ps at TT and FF, and 20 ps at SS in the L). The clock report's figure is the mean over them of the midpoint between early and late with 5% OCV.

Cause
-----

The clock report counts from the input of the driving cell that ``pvpu_top_common.sdc`` sets on every input port, ``pclk`` included (``BUFx2_ASAP7_75t_R``). The model counts from the pin and takes the edge there as its index. In the rectangle the pin (123.22, 185.68 um) stands 14.7 um west and 8.8 um north of the tree's first buffer, ``clkbuf_0_pclk`` (``BUFx12_ASAP7_75t_R``, 137.92, 176.85 um), so the pin's net carries 2.73 fF of wire and 3.85 fF in all at SS. In the L the first buffer stands 0.4 um from the pin and the net carries 0.67 fF::

    rect, func, ss:  pclk port_slew 34.32  clkbuf_0_pclk/A arrival 12.68:15.17
    rect, views, ss: pclk port_slew 0.00   clkbuf_0_pclk/A arrival 0.53:0.68
    L, func, ss:     pclk port_slew 11.30  clkbuf_0_pclk/A arrival 1.78:2.60

Mean arrival at the 124 registers, with 5% OCV, in ps. "Stand-in" is the clock report's case. The edge in the third row is the one the stand-in gives at the pin, applied there as an ideal ramp, and the last row is the difference between the two, the stand-in's own delay:

=========================================== ======= ======= ======= =======
Case                                        rect SS rect FF L SS    L FF
=========================================== ======= ======= ======= =======
ideal edge at the pin                       71.3    39.6    114.9   65.9
20 ps edge at the pin (model 75.1 to 81.8,  78.5    45.7    120.7   70.6
43.7 to 47.5, 117.4 to 123.8, 68.6 to 72.5)
the stand-in's edge at the pin              84.1    44.5    118.0   67.2
(34.3, 15.8, 11.3, 5.6 ps)
stand-in (clock report)                     96.3    49.8    120.0   68.3
the stand-in's own delay                    12.2    5.3     2.0     1.1
=========================================== ======= ======= ======= =======

The model holds at the stand-in's edge too: at 34.3 ps its table gives 80.7 to 87.3 ps at SS, and the registers' arrivals without OCV are 80.8 to 87.4 ps. In the L the stand-in's 2.0 ps and its sharper edge add about what a 20 ps edge adds (5.2 and 5.8 ps over an ideal edge), so its model and clock report agreed by coincidence. In the rectangle the wire at the pin makes the stand-in's share 17.8 ps at SS.

The models are right, and the hand-off scripts do not change. A timer that reads the model with a driver of its own puts that driver's delay into the SoC's latency to the pin and reads the model at the edge it computes there. With a ``BUFx2_ASAP7_75t_R`` instance driving the pin in a small netlist, OpenSTA 3.1.0 counted the buffer into the network latency to the pin (30.1 to 31.1 ps at SS) and read 79.4 to 86.9 ps of internal latency from the model, the late figure at the 33.1 ps late edge it computed at the pin. ``set_timing_derate`` did not change the internal latency. The integration notes now say that the SoC balances ``pclk`` to the model's tree path at its own edge.

What failed or went unchecked
-----------------------------

* The sessions and the small netlist are not a make target, and their figures rest on this record.
* The ``clk`` pin of the rectangle stands 0.5 um from its first buffer (1.25 fF), and its stand-in adds 4.1 ps at the root buffer at SS. The ``clk`` figures of the integration notes were not reworked.
* The models carry no OCV on their tree paths, and OpenSTA 3.1.0 applied no derate to the model's internal latency in the small netlist. This does not change the mean that the SoC balances to.
