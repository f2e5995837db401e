release-16: make signoff from a clean checkout without a build folder
=====================================================================

``make signoff RELEASE_RUN=release-16`` ran on a fresh clone of commit 2649f4b that had no ``build/`` at all, with no ``THREADS`` or ``SIGNOFF_JOBS`` given, from 02:52 to 04:50. ``make signoff`` made ``build/`` as a folder in the checkout and ran every build at 8 threads. Nothing came from an earlier build. For its first 7.6 minutes the test command ran beside it on a clone of the same commit with an empty home folder (passed, 454 s). The final DEFs of all three builds equal ``doc/abstract/release_2.2_defs.sha256``, ``release_3.2_defs.sha256`` and ``release_4.2_defs.sha256`` byte for byte (``sha256sum -c`` on the clone), so the layouts are those of releases 2.2, 3.2 and 4.2.

The run ended with exit 0 and ``== every step passed``. ``signoff/pending`` is empty at 2649f4b, so every level was judged by the release bars.

============================================== ======= ================================================================
Step                                           Ended   Outcome
============================================== ======= ================================================================
``signoff/pvpu_part.toml --release``           03:08   SIGNOFF PASS, 29 passed
``signoff/pvpu_top.toml --release``            03:23   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 2.2    03:30   all pass; flat hold at SS +21.5 ps, at FF +8.1 ps; whole run
                                                       58.87 mW; hold gap -0.1 to 1.9 ps; release 2.2 written
``signoff/pvpu_part_1352.toml --release``      03:51   SIGNOFF PASS, 29 passed
``signoff/pvpu_top_1352.toml --release``       04:08   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 3.2    04:16   all pass; flat hold at SS +21.3 ps in ``func`` and ``shift``, at
                                                       FF +8.1 ps, edge-triggered setup +4.4 ps, largest latch borrow
                                                       89.4 ps; whole run 59.82 mW; hold gap -0.2 to 4.3 ps; release
                                                       3.2 written
``signoff/pvpu_top_rect.toml --release``       04:32   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 4.2    04:50   all pass; flat hold at SS +25.5 ps, at FF +8.7 ps; whole run
                                                       58.24 mW; hold gap 0.0 to 2.2 ps; release 4.2 written
``abstract-negative``, rectangle and L         04:50   pass
============================================== ======= ================================================================

Each MANIFEST names both of its levels as ``SIGNOFF PASS under the release bars`` and every file as written by release-16.

::

   SIGNOFF PASS pvpu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pvpu_part_1352: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pvpu_top_1352: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pvpu_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing, func mode, ss corner
   overall setup 0.0 tns 0.0 hold 21.3 hold_tns 0.0
   edge-triggered setup 4.4 at u_op_decode.word[53]$_DFFE_PP_/D; lockup latches setup 0.0, largest borrow 89.4
   == every step passed

Step end times are the times of each sign-off's ``report.json`` and of each hand-off's MANIFEST. The flat lines are the 1351.68 MHz grade's.
