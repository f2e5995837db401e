top-signoff-1: first whole sign-off of the top
===============================================

The first whole sign-off run of ``pvpu_top`` (top-final-3, with part-signoff-5 for the partition) took 16.8 minutes on 8 cores::

   SIGNOFF FAIL pvpu_top (not signed off): 23 passed; failed: equiv, rtl, ir, drc, clocks, electrical

Each failure, its cause and what followed:

===================== ================================================================ =====================================
Check                 Seen                                                             Cause and fix
===================== ================================================================ =====================================
electrical            53 ports meet logic with no buffer, ``op_data[0]`` and 48 more   placement ran no ``buffer_ports``;
                                                                                       added (top-final-4)
equiv, rtl            32 of 1222 partition inputs differ, ``u_part3/scan_in[0]`` ...   the lockup latches drive the
                                                                                       partitions' chain inputs; they are
                                                                                       now held at 0 in the comparison, as
                                                                                       ``scan_en`` is, and both pass
clocks                slew 62.3 ps at TT at ``u_strip2.bc_wdata[30]``, limit 60;       leaves of the east strips; the tree
                      port skew 46.0 ps at SS on ``u_op_decode.word[55]``, limit       builder now aims leaves at 60 ps at
                      40.7                                                             SS (top-final-4)
ir                    VDD 5.29% (37 mV at ``u_part1``), VSS 3.88%, limit 2.0%          open; see below
drc                   M6.W.2 (772 markers, max vertical width of M6 640 nm) and        open; see below
                      V7.M7.EN.1 (130 markers) in the strip above ``u_part2``
===================== ================================================================ =====================================

The crossing check passed on this run for the first time, after the reset synchronizers' bypass became kept kit cells. Lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, placement, macros, grid, routing, LVS, corners, parasitics, slack, SDC, constrained, exceptions, levels and goals passed.

The drop is worst inside the partitions' outlines, at 37 mV near the middle of ``u_part1``, with the partitions drawing 40 mW each from their own sign-off run. The top's grid reaches each partition only through the via stacks where its M8 straps cross the partition's M5 straps, and how the partition's current is spread over its pins in this analysis was not read yet. The DRC markers lie where the top's M8 straps land on M5 through M7 and M6 pads: a pad as wide as the 1.6 um M8 strap breaks the 640 nm limit on M6, and the V7 cuts lack enclosure on M7. Both need the grid's via stacks between M8 and M5 to be rebuilt, which no run has tried yet.
