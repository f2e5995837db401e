review-findings: five findings on what landed before release 1.0
=================================================================

A review of the landed design, by reading, gave five findings. Each was answered as below.

==== ================================================== ==============================================================
#    Finding                                            Answer
==== ================================================== ==============================================================
1    The top's worst setup at SS is exactly 0.0 ps in   It is the lockup latches' time borrowing (67.0 of 381.0 ps at
     every run since top-final-3, against +62.6 ps at   ``scan_lockup_3_4``); the worst edge-triggered endpoint has
     TT                                                 +43.9 ps. Excerpt and table in top-setup-zero. The top's and
                                                        the flat timing reports now print both figures (commit
                                                        a8983a1), and the README gives them beside the 0.0
2    ``make handoff`` defaulted to the frozen design    ``HANDOFF_DESIGN=eco`` is the default and takes the released
     while the README said it wrote the ECO design      ECO, ``HANDOFF_DESIGN=frozen`` the design before it
                                                        (commits e4aa152, cea4673). The first line of ``MANIFEST``
                                                        names the design, and the integration notes and the README say
                                                        which design it holds
3    Documents overtaken by runs (the floorplan         Every document in ``doc/`` and the README was read against
     chapter's unplaced outline and unrecorded          ``runs/``, and each statement that a run had settled now names
     channel-mouth limit, the review table's            that run (commit 85a6558 for ``doc/``; the README with release
     "planned" floorplan check)                         1.0). Statements that no record settles were left and are
                                                        listed below
4    ``signoff/pending`` held ``planned-size``, which   The row was removed (commit b609a45). The configurations keep
     records no miss                                    ``size_ratio = 0.75`` as a tightening
5    The locked limits gained the outline as a goal on  Both limits files were copied from the lock (commit b609a45).
     ``die_area_um2`` at each level                     The partition's die is 8,092.9 um2 against 8,093.0, the top's
                                                        83,580.7 um2 against 83,581.0, in every sign-off since,
                                                        the ECO configurations included
==== ================================================== ==============================================================

Statements in ``doc/`` that no record settles, left as they were: the top's drop of 0.67% with pads on top-final-4's layout in the floorplan chapter; the y spans of the west and notch-edge pins, which the final DEF places 0.24 um lower; the cell counts of the threshold-voltage table, from top-place-1; the coefficient macros' positions; and, in the integration notes, the models' area (22,264.56 um2) and the split of 169.3 mW. The hand-off SDC names ``u_reduce.total_q[41]`` as a reference pin where the sign-off constraints of ``build/signoff/pvpu_top`` name ``u_res_fifo.g_slot[0].word[14]`` and ``u_handshake_apb.req``; this was not looked into.
