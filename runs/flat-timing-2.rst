flat-timing-2: both levels flat on top-final-3
===============================================

The flat script ran on top-final-3 and the partition's final netlist, with the same constraints and parasitics as flat-timing-1. Its check of the parasitics had stopped on 77 drivers without parasitics, all unused outputs of adder cells (``SN``) that drive no load; it now asks for parasitics only on drivers with loads.

========= ======== ========== ========= =========
Mode      Corner   Setup (ps) TNS (ps)  Hold (ps)
========= ======== ========== ========= =========
func      SS       -9.2       -45.1     +28.3
func      FF       +59.2      0         +8.6
shift     SS       +169.1     0         +28.3
shift     FF       +490.6     0         +8.6
========= ======== ========== ========= =========

The functional mode at SS misses on ``op_data[34]`` to ``op_data[57]`` into the upper operation word register, by up to 9.2 ps. The ports' budgets count from the mean arrival over both levels' registers, and ``u_part2`` and ``u_part3`` now arrive about 25 ps after the top's mean (top-final-3), which moves that mean 9 ps later than in flat-timing-1. The window link is unaffected::

   window hop u_part0 to u_part1 setup   236.9 hold   168.5
   window hop u_part1 to u_part2 setup   254.3 hold   135.8
   window hop u_part2 to u_part3 setup   236.1 hold   168.1
   u_part3 into win_wrap        setup   239.0 hold   152.7
   win_wrap into u_part0        setup   106.5 hold   290.4

The miss is the clock tree's (top-final-3), not the ports' logic, and it is open.
