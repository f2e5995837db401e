top-signoff-4: the top signed off on top-final-6
================================================

top-signoff-3 ran the whole sign-off on top-final-6 with the partition of part-signoff-6. Every check of the design passed, and the run failed only because four rows of ``signoff/pending`` (drop, DRC, port skew and ``test_mode`` slew) no longer had anything under them::

   FAIL  ir           2 of 3 items passed, 390 s
           fail pending/drop/*: nothing fails under the pending row pvpu_top:ir:drop/*: remove the row
   SIGNOFF FAIL pvpu_top (not signed off): 25 passed; failed: ir, drc, clocks, electrical

The rows were removed and top-signoff-4 ran again on the same files, in 17 minutes on 8 cores with ``--record``::

   PASS  clocks       16 of 16 items passed, 265 s
   PASS  drc          3 of 3 items passed, 934 s
   SIGNOFF PASS pvpu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ======================= =======================
Figure                              top-signoff-2           top-signoff-4
=================================== ======================= =======================
drop, VDD                           5.29%                   0.62% (4.36 mV)
drop, VSS                           3.88%                   1.02% (7.11 mV)
DRC markers judged                  886                     0
port skew at SS, clk                51.7 ps (over 40.7)     20.3 ps
slowest slew, func SS               466 ps (``test_mode``)  297 ps (limit 320)
clock slew at TT                    52.5 ps                 42.0 ps
setup slack, worst                  0.0 ps                  0.0 ps
hold slack, worst                   +5.8 ps                 +2.4 ps
power (workload)                    175.8 mW                175.7 mW
=================================== ======================= =======================

The worst drop of both rails is now at the coefficient macros and their clock buffers, not in a partition. The partitions' own drop (part-signoff-6, 0.354% and 0.397%) adds to it, 1.41% at most in total (``make ir-split``). The power, the drop and the timing through the macros rest on typical-only macro views, so they are estimates. The DRC deck ran on 174 of the die's 870 windows, as sign-off draws them, and 97,025 markers of 13 rules that stock ASAP7 blocks also break were not judged. A second draw of 174 windows on the same layout (``--only drc --seed 2``) also passed, with 101,893 such markers. Together the two draws leave part of the die unchecked by the deck.
