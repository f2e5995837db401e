r30-mutant-1: a coefficient read in flight at a common reset
=============================================================

The control mutant ``u_handshake_core.hold`` stuck at 0 in ``finish`` survived release 2.0's mutant run, and no bench run had a slow access (a coefficient read) in flight when a common reset asserts. The sequence went into an existing case, since the bench takes at most twelve runs and has twelve. The case generator now ends ``reset_both`` with three such trials. In each, the core clock stops while a read of bank 1 is requested and the APB reset passes its synchronizer, so the core side sees the request and the APB reset in the same cycle. The clock then restarts, and the core reset is placed so that the core side sees it in the read's access cycle, in its busy cycle, or one cycle later. After each reset the case reads the word back, then SCRATCH, CTRL and STATUS, and it ends with a FIR operation. A trace of the case confirmed each placement. In the first trial the read is refused. In the second it completes in its busy cycle and the common request rises in the next cycle, which clears the acknowledge after one cycle. The other eleven case files are byte-identical, and the model is unchanged.

Results
-------

``signoff run signoff/pvpu_top.toml --only lock,design,bench,coverage`` (build/h1/top-bench)::

   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 24 s
   lines     99.827 % (at least 90), 576 of 577 covered; not rtl/pvpu_lane.sv:45
   branches  99.574 % (at least 90), 234 of 235 covered; not rtl/pvpu_lane.sv:45 (case)

``signoff run signoff/pvpu_part.toml --only lock,design,bench`` (build/h1/part-bench) passed 15 of 15 bench items, through the top's testbench. The 1351.68 MHz grade runs the same testbench and cases, and ``signoff run signoff/pvpu_top_1352.toml --only design,bench`` (build/h1/top1352-bench) passed 16 of 16 bench items, with ``reset_both`` in 20,558 cycles. ``signoff run signoff/pvpu_top.toml --only mutants`` (build/h1/top-mutants, 199 s)::

   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 103 (control): rtl/pvpu_handshake_core.sv:77: u_handshake_core.hold stuck at 0 in '!hold', in the logic of u_handshake_core.finish

The draw, the verdicts and the run that catches each mutant are the same as before, so the survivor stays.

================================ ======================== ========================
Item                             Before (release-5)       After
================================ ======================== ========================
``reset_both`` commands          259                      322
``reset_both`` words             188, 9, 235              196, 10, 245
(samples, operations, results)
``reset_both`` cycles            16,680                   19,244
mutants, all modules             30 of 30                 30 of 30
mutants, control logic           19 of 20                 19 of 20
line and branch coverage         99.827%, 99.574%         99.827%, 99.574%
================================ ======================== ========================

Why the mutant survives
-----------------------

The mutant differs from the design only in a cycle with ``busy`` and ``hold`` both high. It then loads ``resp_err`` and ``resp_rdata`` again. ``ack``, ``busy`` and ``common_req`` do not change, because the hold branch takes priority over ``finish``. A common reset that arrives during a slow access cannot produce that cycle. ``busy`` at edge t needs ``access`` and ``slow`` in cycle t-1. ``slow`` needs the core out of reset in cycle t-1, because ``refuse`` includes ``!rst_n``. ``access`` needs ``hold`` low, so ``common_req`` is low in cycle t-1. ``common_req`` can then rise at edge t only if the core is in reset in cycle t-1, which contradicts ``slow``. So ``hold`` can meet ``busy`` only through ``common_ack_seen``. That needs a second common reset that starts and ends inside the acknowledge of a first one, with the core clock slowed to about the rate of ``pclk``. Even then the response registers are read only by the APB side, at ``done`` with ``waiting`` set. No acknowledge can rise between that cycle and the next ``finish``, and that ``finish`` loads the response registers again.

Sign-off's own proof of the mutant did not finish. A separate proof with SymbiYosys (Yosys 0.69, ``abc pdr``) decided the question for the testbench's conditions (``make mutant-proof``, ``tests/formal/hold_mutant``). It covers the APB crossing (``pvpu_apb``, both handshake halves, the synchronizers and ``pvpu_core_regs`` with its other inputs free), with the design's and the mutant's handshake side by side, and proves that ``prdata``, ``pslverr`` and ``pready`` never differ. Both clocks are free inputs whose rising edges never coincide, every register starts at zero, each reset is held for at least four edges of its own clock when it is released, and the APB master keeps ``psel`` until ``pready`` except across an APB reset, as the testbench's does. One proof leaves ``test_mode`` free and one holds it low, and each took under 15 s. A cover run reached a cycle in which the mutant's response registers differ from the design's (step 27), so the proof is not vacuous, and the same proof fails on a copy of the design whose read-data register has one bit inverted. ``make mutant-proof`` runs all four. SymbiYosys and Yosys are not in CI.

Open
----

* The survivor stays in sign-off's count (19 of 20 in control logic, against a bar of 70%). The proof above is not one of sign-off's checks. Under its conditions no run of the testbench can make the mutant change a port.
* The proof covers the crossing cut out of the top, with the core registers' other inputs free. It starts from zeros and assumes the testbench's APB protocol and clock edges that never coincide, so a master that drops ``psel`` before ``pready``, coincident edges and other start states are not covered.
