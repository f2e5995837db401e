r30-review-1: the findings of the review of release 2.0
=======================================================

Older releases beside the new lock
----------------------------------

The locked limits now hold the two files of the 1351.68 MHz grade, so a clone of an older release commit fails the lock check until they are copied in. Each release commit was cloned beside the locked limits and ``signoff lock`` was run before and after ``rsync -rl --exclude pending`` of the locked files into the clone. Nothing else changed in the clones and nothing was built there.

========= ======= ================================================ ==========================
Commit    Release Before the copy                                  After the copy
========= ======= ================================================ ==========================
fc849b9   1.0     LOCK FAIL: 2 of 8 locked files are missing       LOCK PASS, 0 of 8
0390b68   1.1     LOCK FAIL: 2 of 8 locked files are missing       LOCK PASS, 0 of 8
e3cd241   2.0     LOCK FAIL: 2 of 8 locked files are missing       LOCK PASS, 0 of 8
========= ======= ================================================ ==========================

Before the copy each commit named the same two files, ``signoff/pvpu_part_1352.limits.toml`` and ``signoff/pvpu_top_1352.limits.toml``. After it, the lock item of every configuration that the commit's ``make signoff`` runs also passed (``signoff run CONFIG --only lock``): four at fc849b9, six at 0390b68 and two at e3cd241. The copy added only the two new files, since the limits of ``pvpu_part`` and ``pvpu_top``, the testbench and its cell models are the same at all three commits. A copy taken from the head of this repository (``git checkout origin/HEAD -- 'signoff/*.limits.toml' tb/pvpu_tb.sv tb/models``) passed the lock as well on fresh clones of the three commits. The README's rebuild recipe gains that step. Whether the three releases still build and sign off was not run.

Power-density picture
---------------------

The picture's caption called the register-file macros' labels their fixed figure. A label is the fixed 2.0 mW of sign-off's ``[power] macro_mw`` plus the macro's own power over the window from sign-off's instance table, mostly its clock pins: for release 2.0, 2.0 + 0.238 (pins) + 0.001 (switching) + 0.129 (leakage) = 2.37 mW, and for release 1.1, 2.0 + 6.611 + 0.001 + 0.129 = 8.74 mW. ``scripts/power_density.py`` now writes "macro labels are fixed 2.0 mW plus pin and leakage power", and both committed pictures were drawn again from the same sign-off runs (base11-power-1 and release-5). Outside the caption they are unchanged pixel for pixel. No document repeated the wrong wording.

The top's own power estimate
----------------------------

``make power-estimate LEVEL=top`` now estimates the top's own cells and the cluster from the top's layout (r30-power-estimate-1). On release 2.0 it reads 13.16 mW for the top's own power and 97.94 mW for the cluster, against sign-off's 13.06 and 97.42 mW. With sign-off's own extraction the figures agree within 0.01 mW, so the whole difference is the flow's extraction.

Control mutant
--------------

``reset_both`` now ends with three trials of a coefficient read in flight when a common reset asserts, placed in the read's access cycle, its busy cycle and one cycle later (r30-mutant-1). All twelve runs pass at both grades' clocks, coverage is unchanged, and the other eleven case files are byte for byte the same. The control mutant ``u_handshake_core.hold`` stuck at 0 in ``finish`` still survives (19 of 20 control mutants, 30 of 30 in all). A proof on the APB crossing under the testbench's conditions (``make mutant-proof``) shows that the mutant cannot change ``prdata``, ``pslverr`` or ``pready``, so it stays listed with that proof.
