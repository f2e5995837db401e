part-place-1: partition through placement
==========================================

The first full-size synthesis of ``pvpu_part`` gave 20,580 cells, 3,019 of them registers, against the plan's estimate of 28,000. The outline was therefore sized from the synthesized area rather than the estimate: cells with their scan versions, spares, taps and the four macros over 0.54, with the width on a 0.432 um grid and the height on 2.16 um. This gave 63.504 x 127.440 um, 53.3% at the start and 54.9% after placement.

Global placement alone formed the lane columns but swapped lanes 0 and 1, which lengthened the window chain. One pass with column regions followed by an incremental pass without them placed the lane centres at x = 9, 23, 41 and 55 um, west to east.

Worst paths at SS with ideal clocks, 5% OCV and 25 ps uncertainty::

   +25.1 ps  g_lane[0].u_lane/u_scaler.dump_q[0] -> u_adder_tree.pair_q[0][39]   23 levels
   +31.7 ps  u_cmac/qi_sum_p3[0] -> u_cmac/p_im[28]                               19 levels
   +32.6 ps  u_scaler.dump_i[39] -> u_scaler.lane_exp[1]                           21 levels

The window link took 367 ps from the clock to ``win_out`` of its 430 ps budget, and ``win_in`` to the W registers had 80 ps of slack. The exponent path (dump register to lane exponent) reached -162 ps in one trial placement before the column placement, so it is the path to watch.

=================== ============
Figure              Value
=================== ============
WNS, TNS (SS)       +25.1 ps, 0
hold (ideal clock)  +7.1 ps
shift mode WNS      +5.58 ns
global route        no overflow after 5 iterations, 21% usage, 114% at a pin-channel mouth
cells placed        22,231 and 1,541 taps; LVT 42%, RVT 58%, SLVT 0
equivalence         placed netlist equal to the RTL, scan held off
=================== ============

No timing or hold repair ran at this stage, and nothing was routed.
