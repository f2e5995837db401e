release-14: make signoff of releases 2.2, 3.2 and 4.2 from a fresh clone
=========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 RELEASE_RUN=release-14`` ran on a fresh clone of commit 3dcea97 with an empty build folder, from 03:21 to 05:05. Nothing came from an earlier build. For its first 8.4 minutes the test command ran beside it on a clone of the same commit (passed). The final DEFs of all three builds equal ``doc/abstract/release_2.2_defs.sha256``, ``release_3.2_defs.sha256`` and ``release_4.2_defs.sha256`` byte for byte, so the layouts are release-13's.

The run ended with exit 2 and one failed step, the 1351.68 MHz grade's own checks, on the flat hold at SS that ``signoff/pending`` lists. Because that row names the grade, its two levels were signed off without the release bars, as ``make signoff`` does while a row of the grade stands. Both passed every check, as they did under the release bars in release-13.

============================================== ======= ================================================================
Step                                           Ended   Outcome
============================================== ======= ================================================================
``signoff/pvpu_part.toml --release``           03:38   SIGNOFF PASS, 29 passed
``signoff/pvpu_top.toml --release``            03:52   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 2.2    03:59   all pass; release 2.2 written, abstract equal to release 1.1's
``signoff/pvpu_part_1352.toml``                04:21   SIGNOFF PASS, 29 passed (working bars, the grade being listed)
``signoff/pvpu_top_1352.toml``                 04:36   SIGNOFF PASS, 30 passed (working bars)
own checks of the 1351.68 MHz grade            04:36   failed at flat timing (hold at SS -1.8 ps, ``build/flat_1352``);
                                                       make stopped there, so flat-timing-check, power-report,
                                                       power-whole and hold-gap of that grade did not run in this
                                                       run (they passed in release-13)
negatives and hand-off of 3.2                  04:38   all pass; release 3.2 written, its MANIFEST naming the working
                                                       bars
``signoff/pvpu_top_rect.toml --release``       04:51   SIGNOFF PASS, 30 passed
own checks, planted faults, hand-off of 4.2    05:04   all pass; release 4.2 written, abstract equal to release 4.0's
``abstract-negative``, rectangle and L         05:05   pass
============================================== ======= ================================================================

::

   == failed: make GRADE=1352 checks checks-top ir-split flat-timing flat-timing-check power-report power-whole hold-gap

Step end times are the times of each step's last file.
