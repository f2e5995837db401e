release-15: make signoff of releases 2.2, 3.2 and 4.2 from a fresh clone
=========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-15`` ran on a fresh clone of commit d422612 with an empty build folder on a newly set up machine, from 09:34 to 11:11. Nothing came from an earlier build. For its first 8.0 minutes the test command ran beside it on a clone of the same commit with an empty home folder (passed, 479 s). The final DEFs of all three builds equal ``doc/abstract/release_2.2_defs.sha256``, ``release_3.2_defs.sha256`` and ``release_4.2_defs.sha256`` byte for byte, so the layouts are release-13's for releases 2.2 and 4.2 and part-clock-1's for release 3.2.

The run ended with exit 0 and ``== every step passed``. ``signoff/pending`` is empty at d422612, so every level was judged by the release bars.

============================================== ======= ================================================================
Step                                           Ended   Outcome
============================================== ======= ================================================================
``signoff/pvpu_part.toml --release``           09:52   SIGNOFF PASS, 29 passed
``signoff/pvpu_top.toml --release``            10:06   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 2.2    10:12   all pass; flat hold at SS +21.5 ps, at FF +8.1 ps; release 2.2
                                                       written
``signoff/pvpu_part_1352.toml --release``      10:28   SIGNOFF PASS, 29 passed
``signoff/pvpu_top_1352.toml --release``       10:42   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 3.2    10:49   all pass; flat hold at SS +21.3 ps in ``func`` and ``shift``, at
                                                       FF +8.1 ps, edge-triggered setup +4.4 ps, largest latch borrow
                                                       89.4 ps; whole run 59.82 mW; hold gap -0.2 to 4.3 ps; release
                                                       3.2 written
``signoff/pvpu_top_rect.toml --release``       11:00   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 4.2    11:11   all pass; flat hold at SS +25.5 ps, at FF +8.7 ps; release 4.2
                                                       written
``abstract-negative``, rectangle and L         11:11   pass
============================================== ======= ================================================================

Each MANIFEST names both of its levels as ``SIGNOFF PASS under the release bars`` and every file as written by release-15. Release 3.2's timing models give ``clk`` tree paths of 278.4 to 378.9 ps at SS and 151.5 to 223.0 ps at FF at a 20 ps input edge, as in part-clock-1.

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

Step end times are the times of each step's last file. The flat lines are the 1351.68 MHz grade's.
