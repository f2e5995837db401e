top-signoff-2: the top's sign-off on top-final-4
================================================

The second whole run (17.6 minutes on 8 cores, with ``--record``) took top-final-4 and the partition's part-signoff-5::

   SIGNOFF FAIL pvpu_top (not signed off): 25 passed; failed: ir, drc, clocks, electrical

The equivalence and RTL checks now pass with the partitions' chain inputs held as in functional mode, and the clock slew at TT passes at 52.5 ps. What is left:

=========== ====================================================================== =======================================
Check       Seen                                                                   Cause
=========== ====================================================================== =======================================
electrical  ``u_part3/test_mode`` 466 ps at SS against 320 ps, ``u_part2`` 446 ps  the flow's own constraints held
                                                                                   ``test_mode`` by case analysis, so
                                                                                   repair gave its net no buffers
clocks      port skew 51.7 ps at SS on ``u_op_decode.word[44]`` against 40.7 ps,   the upper operation word's registers
            16 of 1114 port registers over; also at TT and FF                      at the inner corner sit at the end of
                                                                                   a late branch
ir          VDD 5.29% (37 mV inside ``u_part1``), VSS 3.88%, against 2.0%          not analysed yet
drc         M6.W.2 767 markers, V7.M7.EN.1 119 markers                             the via stacks from the 1.6 um M8
                                                                                   straps down to M5
=========== ====================================================================== =======================================

Figures of the run: setup slack 0.0 ps, hold slack +5.8 ps, power 175.8 mW on the workload, 12,226 synthesized cells. The DRC deck ran on 174 of the die's 870 windows.
