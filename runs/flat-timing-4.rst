flat-timing-4: both levels flat on top-final-6
==============================================

The flat script ran on top-final-6 and the partition's final netlist (part-signoff-6), each with its own extracted parasitics, in both modes at SS and FF (``make flat-timing THREADS=4``). Every mode and corner is met:

========= ======== ========== ========= =========
Mode      Corner   Setup (ps) TNS (ps)  Hold (ps)
========= ======== ========== ========= =========
func      SS       0.0        0         +17.0
func      FF       +132.1     0         +5.2
shift     SS       +192.9     0         +17.0
shift     FF       +477.7     0         +5.2
========= ======== ========== ========= =========

The window link and both ``win_wrap`` paths keep wide margins at SS::

   window hop u_part0 to u_part1 setup   237.3 hold   167.4
   window hop u_part1 to u_part2 setup   242.5 hold   144.3
   window hop u_part2 to u_part3 setup   236.2 hold   168.0
   u_part3 into win_wrap        setup   229.0 hold   166.2
   win_wrap into u_part0        setup   109.4 hold   328.7

At FF the partitions' registers arrive 9.4 to 24.9 ps after the top's mean, and the means of the four partitions lie 15.5 ps apart (``u_part2`` and ``u_part3`` on the later branch). The worst hold at FF, +5.2 ps, is a scan link inside the top, from the sequencer into the sample FIFO, the same figure as the top's timing alone.
