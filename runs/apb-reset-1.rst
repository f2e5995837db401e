apb-reset-1: testbench cases for two faults of the APB side at reset
=====================================================================

Two faults of the APB side were found at legal inputs near the end of an APB reset. A core reset that begins while the core side still sees the APB reset through its synchronizer is taken as a common reset, although the APB side has already left its reset and started the first transfer. The exchange then clears that transfer's request with no answer, and ``pready`` never rises. The second fault is in ``STATUS.CORE_RESET``: the core's reset note falls once it is acknowledged, and an APB reset that is still asserted then clears the flag that the same common reset set, so a common reset whose core half ends first leaves ``STATUS`` at 0. Commit ec008c7 mends both in the RTL. A dropped request now ends its transfer with ``pslverr`` and zero read data, and an APB reset clears the flag only until a note arrives.

The cases
---------

The cases are added to the existing runs, because the bench takes at most twelve runs and has twelve (``signoff run --only design`` on a copy with a thirteenth run: ``fail bench/runs: 13 runs (at most 12)``). A run also keeps one ``clk`` period, so the cases at 25 ns pace ``clk`` with the bench's clock-stop command, which lets one edge through every 25 ns. ``reset_apb`` ends with the transfer case and ``reset_both`` with the flag case, each at the run's own clock and then paced.

* Transfer case. ``presetn`` is low for five ``pclk`` cycles, a ``CTRL`` read is posted during the reset and starts at the first ``pclk`` edge after ``presetn`` rises, and ``rst_n`` falls 6 ns after ``presetn`` rises, for four ``clk`` cycles. The read must end, with ``pslverr`` or carried out after the core reset, and reads 0 either way. ID, SCRATCH, CTRL, a shadow coefficient word, a FIR operation and STATUS follow. When paced, the first ``clk`` edge comes 10 ns after ``presetn`` rises. The fault needs a ``clk`` edge between the core reset and the APB side's release.
* Flag case. Both resets are asserted together, ``rst_n`` is released first and ``presetn`` follows, and ``STATUS`` is read 100 ``clk`` cycles later with every bit compared. It must read 1. At the run's clock both resets last six ``pclk`` cycles and ``presetn`` follows by 15 ns. When paced, both last 160 ns, because six ``pclk`` cycles are fewer than the four ``clk`` cycles that a reset needs, and ``presetn`` follows by five ``clk`` cycles (125 ns).

The model's common reset now sets ``STATUS.CORE_RESET``, as the interface states, and the flag case reads it in full. Every other ``STATUS`` read after a common reset still leaves bit 0 out. The other ten case files are byte-identical. The changed lines of ``model/gen_cases.py`` keep every hunk of ``eco/coef_active_model.patch`` on its line, so both patches of release 4.1 apply with no offset or fuzz, and the patch file is unchanged.

The paced timelines were checked against a real 25 ns clock (``+period_ns=25``) in a case that was used only for this check and is not kept. On 354ebc1 the transfer hung at 5 of 10 placements of the APB reset against ``clk``, and it passed at all 10 on ec008c7. The flag was lost with ``presetn`` 125 ns after ``rst_n`` but kept with 15 ns, which is why the paced flag case uses five cycles.

Results
-------

Each case was run at ``clk`` 813.8 ps and 739.8 ps, with ``pclk`` at 10 ns, on three RTLs. 354ebc1 is the RTL before the mend, ec008c7 the mended RTL, and "ECO" the mended RTL with both patches of release 4.1, applied with ``patch -p1 -F0`` and run on its own patched cases. A run stops at its first error. The paced cases on 354ebc1 were therefore run from a copy of the generator with the cases at the run's clock left out. Both clock periods gave the same verdicts.

================================ ================================================ ========= =========
Case                             354ebc1                                          ec008c7   ECO
================================ ================================================ ========= =========
transfer, run's clock            FAIL: ``watchdog: pready never rose for 0x010``  PASS      PASS
transfer, ``clk`` paced to 25 ns FAIL: ``watchdog: pready never rose for 0x010``  PASS      PASS
flag, run's clock                FAIL: ``APB read 0x004: seen 00000000 expected   PASS      PASS
                                 00000001 (mask ffffffff)``
flag, ``clk`` paced to 25 ns     FAIL: the same line                              PASS      PASS
================================ ================================================ ========= =========

On 354ebc1 the failures come at commands 244 and 487 of ``reset_apb`` and 330 and 778 of ``reset_both``, all inside the new cases. On ec008c7 each transfer case prints ``APB read 0x010 near a reset: ended with pslverr``.

``tests/run_bench.sh`` with ``JOBS=4`` passed every run on ec008c7 at both periods (``15 passed, 0 failed``), and the twelve runs of the ECO's cases passed on the ECO's RTL at 813.8 ps.

========================== ================== ==================
Item                       Before (354ebc1)   After
========================== ================== ==================
``reset_apb`` commands     234                523
``reset_apb`` cycles       14,137             15,253
``reset_both`` commands    322                805
``reset_both`` cycles      19,244             20,492
bench, twelve runs         3.6 s              2.8 s
========================== ================== ==================

The cycle counts are at 813.8 ps. The run times are of two runs of the script on the same machine under different loads, and both are well inside the bench's 40 s.

Not run
-------

No sign-off check was run, so coverage, mutants and the gate-level runs of the new cases were not tried. The released netlists carry the APB side of 354ebc1, so their runs of ``reset_apb`` and ``reset_both`` can be expected to fail as that RTL does. That includes the released-netlist half of ``make eco-bench-negative``, which accepts only the ECO's reasons. ``clk`` at 10 ns was not tried. Two other inputs that hang a transfer at a slow ``clk`` have no case: a common reset that releases ``presetn`` first, and an APB reset of four or five ``pclk`` cycles inside a longer core reset.
