Design review
=============

The plan was checked before design work by working concrete cases through it, first in cases R and m and then, on a second reading, in cases S. The last column names the test or run that covers each case. Every bench run named in cases R, m and S passed on the RTL frozen at commit bb2b44b (release-4).

Release 2.0 changes that RTL, and each change is a case of its own. Cases F1 and F2 bring the rounding and the saturation that releases 1.0 and 1.1 made by ECO into the RTL, the model and the test cases. Cases G1 to G6 add clock gates where the power of release 1.1 over the FIR window (base11-power-1) showed clocks running while nothing changed. Gates on the strips' sample, read-out and sum copies were tried as well and left out, because the top's router then left 1,096 violations over ``u_part2`` (r20-build-1). A gate's enable covers every cycle in which its registers or macro take a new value, and each row says why. The testbench is unchanged. Its test cases are generated again by the model, which rounds and saturates as the RTL does, so every result word of every run is checked against the new rule. The runs that cover cases F and G passed in the sign-off of release 2.0 (r20-part-signoff-1, r20-top-signoff-2 and release-5).

Release 4.0 is a derivative of release 2.0 in a rectangular outline of 295.38 x 185.76 um (``pvpu_top_rect``). It keeps the RTL, the synthesized top, the constraints at 1228.8 MHz and release 2.0's partition, and changes only the top's outline, floorplan and pins. Its plan was read against the requirements, the released design's records, the RTL and the proposed locked limits, and cases D1 to D4 are the faults found, each shown with its failing case. The plan was fixed before the layout work.

Releases 2.1 and 4.1 add the sticky flag ``ERROR.COEF_ACTIVE`` and the new ``ID`` as one metal-only change on the released tops of releases 2.0 and 4.0, with their spare cells alone. The plan of that change was read once before the work, against the requirements, the RTL of the core registers and the handshake, the project's own checks, the sign-off configurations and release-12's record. Cases E1 to E6 are the faults found, each shown with its failing case, and the plan was fixed before the work.

Cases H1 and H2 are two faults of the APB side at reset in every release up to 4.1, each shown with its failing case at the rated clocks and legal inputs. Releases 2.2, 3.2 and 4.2 carry their fixes, on new layouts of the tops.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each coefficient word carries its own scale, but the plan scaled once at writeback. Two taps of 1024 with scales 0 and 3 on a constant input of 1000 must sum to 1,152,000 and gave 2,048,000. A bank swap to coefficients of another scale also rescaled the block in flight.
     - serious
     - Each product is shifted right by its word's ``scale[3:0]`` before it is accumulated, and ``scale[7:4]`` is reserved as zero (specification, Lanes).
     - bench runs test=mixed_scale and test=coef_swap (a swap between blocks of different scales)
   * - R2
     - The block exponent changes with every block of 16 outputs, but the result stream had no room for it. The only copy was an APB register, which software would have to read once in every 13 ``pclk`` cycles. Blocks with peaks of 2^30 and 2^27 came out with a gain step of 8.
     - serious
     - Every result block starts with a header word holding its exponent and block count. The block-exponent register is on the core side and the APB register is a copy (interface, Result words).
     - bench run test=workload, with the input level stepping between blocks and each header checked against the model
   * - R3
     - With toggle handshakes on the APB crossing, an APB reset alone after an odd number of writes made the core see a toggle and write 0 to address 0. A core reset alone replayed the last write or lost one in flight.
     - serious
     - The request and acknowledge flip-flops and the payload in flight are reset only by a common reset. During a core reset the core side answers every request with an error (``pslverr``). The core configuration lives on the core side, APB reads return it, and ``STATUS.CORE_RESET`` records a core reset (specification, Resets).
     - bench runs test=reset_apb (after odd and even numbers of writes) and test=reset_core (a write in flight, a write during the reset, the first access after it)
   * - R4
     - A reset synchronizer with asynchronous assertion drove synchronous-reset flip-flops. ``presetn`` falling in the setup window of the edge that launched a transfer flipped the toggle while the address and data took a mix of old bits and zeros, a torn write.
     - serious
     - Both resets pass through two-flop synchronizers for assertion and release, with no asynchronous clear. Each clock runs for at least four cycles during its reset, and ``test_mode`` bypasses the synchronizers (specification, Resets).
     - bench run test=reset_apb with ``presetn`` asserted at random phases; crossing check of the top's sign-off, which passes since the bypass is built from kept cells (first in top-signoff-1, and in top-signoff-4 and eco-top-signoff-3)
   * - R5
     - The window-link split left 120 ps from ``win_in`` to W1, where the receiving side needs about 162 ps and 40 ps of setup, and it had no allowance for clock OCV between the two partitions.
     - serious
     - The split counts from the mean clock arrival: 430 ps to ``win_out``, 10 ps in the channel, 210 ps from ``win_in`` to W with setup, 60 ps for uncertainty and clock OCV, about 100 ps of margin (floorplan chapter, Window link).
     - partition port budgets in the constraints; flat timing of both levels (flat-timing-4): every hop +236.2 ps or more at SS, ``u_part3`` into ``win_wrap`` +229.0 ps, ``win_wrap`` into ``u_part0`` +109.4 ps; with the ECO partition (eco-part-2) every hop +232.3 ps or more and ``win_wrap`` into ``u_part0`` +109.2 ps
   * - m1
     - The exponent loop takes about 6 cycles from dump to writeback, so a 4-tap filter or an element-wise multiply dumps again before the previous writeback.
     - minor
     - The shortest block is 16 cycles, and shorter blocks are padded with hold cycles (specification, Sliding FIR schedule and Loop timing).
     - bench run test=short_blocks, with 1-step and 4-step blocks
   * - m2
     - ``win_wrap`` loaded in every window cycle, so a hold between two shifts replaced G[12] by G[11] and offset the remaining taps.
     - minor
     - ``win_wrap`` loads in sliding-load and shift cycles only (specification, Window operations).
     - bench run test=backpressure, with holds in mid-block
   * - m3
     - Registering every partition input also registered ``scan_en``, so the partitions shifted one cycle after the top and the chains broke. ``scan_en`` was also timed at 1228.8 MHz.
     - minor
     - ``scan_en``, ``test_mode`` and the chains are not registered. ``scan_en`` reaches the flip-flops through a buffer tree and is held at 0 by case analysis in ``func`` (specification, Scan and clock gating).
     - scan shift simulation of the placed partition and top (make part-scan, make top-scan)
   * - m4
     - After power-up the register file is unknown, so the exponent of the first ten blocks, and with it every output, was unknown. After a core reset alone, old history mixed into new outputs.
     - minor
     - After every core reset the sequencer clears both banks of every partition before it raises ``smp_ready`` and ``op_ready`` (specification, Resets).
     - bench run test=reset_core; four-state reset run (make fourstate)
   * - m5
     - With ``clk`` on the west edge the hub's flip-flops sat about 150 um down a long tree. Port budgets count from the mean arrival, so no budget was lost, but the longer tree adds clock OCV.
     - minor
     - ``clk`` and ``rst_n`` enter at the inner corner beside the hub (floorplan chapter, Clocks).
     - clock report of the top (top-final-6): the four partitions' mean arrivals 2.2 to 16.1 ps before the top's mean at SS; port-register skew 20.3 ps at SS in the top's sign-off (top-signoff-4)
   * - m6
     - At the height of the pin channels the window pins could not run straight to the edge, because the outer macro blocks M1 to M4 there. Each hop lost about 57 ps.
     - minor
     - The window pins sit just south of the macro row, with lane 0's W registers and lane 3's output select at the south ends of the pin channels (floorplan chapter, Partition).
     - placed partition picture; the partition's window link at 367 ps of its 430 ps (part-place-1); flat timing of every hop (flat-timing-4)
   * - m7
     - A 150 um band over 134 um partitions left a 16 um strip under the notch, wider than the 12 um channel limit.
     - minor
     - The strip is 12 um, and the band's spare height lies along its south edge (floorplan chapter, Top).
     - floorplan check of the top (make top-floorplan) on the placement of top-final-6: strip 11.88 um, channels 10.368 um
   * - m8
     - The operation latency was given as 5 cycles and the coefficient latency as 4, counted in two different ways.
     - minor
     - Both are 4 cycles counted from the capturing edge, with the edges numbered (specification, Pipeline and latency).
     - latency check of the project's own (make latency), which counts both latencies in all four partitions
   * - m9
     - The partition's IR analysis fed the M5 straps along their whole length, although the top's via stacks land only at crossings. A 2.0 mW macro under four 0.12 um straps fed 33.6 um apart drops about 12 mV on the straps alone.
     - minor
     - The partition's supply sources are the landing points of the top's via stacks. The same case gives 11.6 mV, over the partition's 7.0 mV share, so the top's M8 straps cross the partitions at most 16.8 um apart, which gives 2.9 mV (floorplan chapter, Power and IR drop).
     - partition drop fed at the top's 720 VDD and 690 VSS landing points, 5.4 um apart: 0.354% on VDD and 0.397% on VSS against 1.0% (part-signoff-6)
   * - m10
     - The multiplier's carry-save stage takes about 930 ps at RVT, so a netlist of RVT cells alone misses the period.
     - minor
     - Synthesis maps to LVT and RVT, and SLVT comes in only by swaps on failing paths, within 32% of the cells (floorplan chapter, Threshold voltages).
     - SLVT share script (make stats); the partition had no SLVT cell before the rounding ECO, which swapped 721 cells on its failing paths (eco-part-2), 3.04% of the partition's logic cells (eco-part-signoff-1)
   * - S1
     - Lanes disabled by the lane mask still set the block exponent, so a stale accumulator in an unused lane could scale down every enabled output.
     - serious
     - Fixed. A disabled lane reports 39, so it never sets the minimum (specification, Block floating point).
     - bench run test=lane_mask
   * - S2
     - The handshake's common reset can be missed by one or both domains, even at power-up, leaving the two halves of the handshake out of step.
     - serious
     - Fixed by the power-up rule that both resets overlap for at least four ``pclk`` cycles, and by the four-phase exchange of the common reset (specification, Resets).
     - bench runs test=reset_both, test=reset_core and test=reset_apb; crossing check of the top's sign-off (top-signoff-4 and eco-top-signoff-3)
   * - S3
     - An operation that reads the previous operation's result would get old data.
     - minor
     - Does not apply as written, because operations never address register-file groups. The orders inside the register file are kept by fixed distances (specification, Operations).
     - program order across operations in bench run test=back_to_back
   * - S4
     - An APB read of the active coefficient bank had no defined outcome.
     - minor
     - Fixed. Reads and writes of the active bank end with ``pslverr``, have no effect and read zero (interface, Outcomes where requests meet).
     - bench run test=coef_swap
   * - F1
     - System simulation found a bias in despreading. The frozen scaler rounds half up, so every exact half goes toward plus infinity (2.5 to 3, -2.5 to -2), half a least significant bit of bias on exact halves.
     - serious
     - The scaler rounds half to even, with a sticky bit taken from the unshifted dump register, and only bit 0 of a result changes (specification, Block floating point). Release 1.0 made the same change by ECO.
     - bench run test=mixed_scale, with blocks of exact halves at block exponents 23 and 13 (tags 0x31 and 0x32); test=random; the model's self-test; the sign-off equivalence of the partition
   * - F2
     - The scaler lets -32768 through, so a consumer that negates or conjugates a result overflows. One tap of 1024 on a sample of -32768 gives a block exponent of 14 and a result of -32768.
     - serious
     - A result of -32768 is written as -32767, by setting bit 0 between the scaler's output register and the register-file write data, where the path has the slack for the detection (specification, Block floating point). Release 1.1 made the same change by ECO.
     - bench runs test=mixed_scale (tags 0x19, 0x31 and 0x33 to 0x36) and test=lane_mask (tag 0x89, -1 at exponent 39); the model's self-test; the sign-off equivalence of the partition
   * - G1
     - Over the FIR window, 26.44 mW of the partition's 48.28 mW (55%) is the energy of the register-file macros' clock pins, 1.345 pJ at every edge of ``rclk`` and ``wclk``, while the read enable is high in 6.5% of the cycles and the write enable in 0.6% (base11-power-1).
     - serious
     - A clock gate on each macro clock pin in ``pvpu_rf_macro``, ``rclk`` opened by the bank's read enable and ``wclk`` by its write enable (specification, Register file). The macro holds its read data while ``ren_in`` is low and writes nothing while ``wen_in`` is low, so the enable is exactly the set of cycles in which the macro does anything. The fixed 2.0 mW per macro stays.
     - bench runs test=workload, whose FIR window also gives the sign-off's power, test=back_to_back, test=lane_mask (write masks), test=random and test=reset_core (the clear of both banks); the sign-off equivalence of the partition; the four-state run; scan shift through every chain
   * - G2
     - Both coefficient macros are clocked in every cycle, 6.61 mW at the top over the FIR window, while during the FIR only the active bank is read and the shadow bank is reached only by APB accesses (base11-power-1).
     - minor
     - A clock gate on each macro's clock in ``pvpu_coef_macro``, opened by its chip enable (specification, Coefficient store). The macro reads and writes only while ``ce_in`` is high and holds its read data otherwise, so the enable covers every cycle in which it takes a new value.
     - bench runs test=workload, test=coef_swap (APB accesses to both banks across swaps), test=mixed_scale and test=reset_core (contents kept across a core reset); the sign-off equivalence of the top; the four-state run; scan shift through every chain
   * - G3
     - The partition's ``sample_word`` and ``sample_stage``, 128 bits each, are clocked in every cycle and take 0.196 mW each while 1.5% of their bits change, and the register file reads them only in a write of samples (base11-power-1).
     - minor
     - ``u_sample_gate`` opens with a write of samples in the micro-op on ``bc_uop``, and ``u_stage_gate`` with the same micro-op one stage on. Each enable covers the cycle in which its register takes the word that the register file will write. Between writes the registers hold the last sample word, where the frozen RTL took the broadcast's zero, and nothing reads them (specification, Scan and clock gating).
     - bench runs test=workload, test=back_to_back, test=backpressure and test=random; the sign-off equivalence of the partition; the four-state run
   * - G4
     - The partition's ``up_rdata`` (128 bits) loads through an enable on the free-running clock, 0.177 mW while 0.3% of its bits change (base11-power-1).
     - minor
     - ``u_readout_gate`` opens with ``rdo_en_p1``, the load enable of the frozen register, so the register takes a new value in the same cycles as before.
     - bench runs test=workload (the read-out of every FIR block), test=lane_mask (disabled lanes read as zero), test=back_to_back and test=backpressure; the sign-off equivalence of the partition
   * - G5
     - The adder tree's 248 flip-flops run in every cycle, 0.344 mW while 0.3% of their bits change, although the dump registers that feed them change only at a dump (base11-power-1).
     - minor
     - The pair stage opens one cycle after ``dump_p4`` and the sum stage two cycles after (``tree_step``). The dump registers change only at the edge that ends a cycle with ``dump_p4`` set, so each stage takes a new value only one edge after the stage before it, and its enable is high in every such cycle. ``tree_step`` has no reset, so a core reset just after a dump cannot leave the tree behind the dump registers. An extra opening loads the value already held.
     - bench runs test=mixed_scale, test=lane_mask and test=back_to_back (SUM operations), test=random (SUM operations and core resets) and test=reset_core (a SUM after a reset with results backed up); the sign-off equivalence of the partition; the four-state run
   * - G6
     - The final reduction's compress stage (``save_i``, ``save_q``) and sum (``total_i``, ``total_q``) run in every cycle, 0.06 mW for each 44-bit register while 0.2 to 0.3% of their bits change, although the strips' sums that feed them change only after a dump (base11-power-1).
     - minor
     - Each strip delays the dump bit of its ``bc_uop`` in nine registers of its own (``dump_step``), whose last stage, ``sum_taken``, is high in the cycle after the strip's ``up_sum`` can take a new sum: the partition changes its sum only at the seventh edge after a dump reaches it, and the strip copies it at the eighth. The compress stage opens with ``sum_taken`` of any strip and the sum stage one cycle later, from a register without reset. Both enables are high in every cycle in which their stage takes a new value. The delay registers have no reset, so where a core reset stops a dump inside the partition the stages open anyway and load the value already held.
     - bench runs test=mixed_scale, test=lane_mask, test=back_to_back and test=random (SUM operations), and test=reset_core; the sign-off equivalence of the top; the four-state run
   * - D1
     - The first power goal of the rectangle was release 2.0's 97.42 mW over the FIR window, but sign-off gives release 2.0 97.4228 mW (release-11), so the released top itself missed it by 2.8 uW. Only the top's own 7.1 mW outside the partitions and macros can change, and a ``clk`` trunk from a north pin past a 42 um coefficient macro is at least 28 um longer than the L's entry at the inner corner (about 3 uW). The goal left no margin.
     - serious
     - The goal is 97.69 mW, release 2.0's figure plus 2% of the top's own 13.06 mW, with that reason beside it in the rectangle's locked limits (``signoff/pvpu_top_rect.limits.toml``).
     - the ``goals`` check in the sign-off of ``pvpu_top_rect`` (``power_mw`` over the FIR window, at most 97.69 mW)
   * - D2
     - The plan measured the new lockup latches against a borrow of 67.0 ps in release 2.0. That figure belongs to the layouts before release 2.0 (top-setup-zero). Release 2.0 borrows at no latch, and its latches' worst setup at SS is +51.8 ps in flat timing (r20-build-1, release-7-compare). A rectangle whose latch borrowed 60 ps would have read better than its baseline while the top's setup at sign-off fell from +40.6 to 0 ps.
     - serious
     - The baseline is no borrow and +51.8 ps at the latches. Any borrow in the rectangle is a regression and is listed with its path. The lockup record of release 3.1 (r31-lockup-1) no longer gives release 2.0 a borrow.
     - the table of release 4.0 against release 2.0, with the latches' setup and largest borrow; the setup timing at SS in ``func`` in the sign-off of ``pvpu_top_rect``
   * - D3
     - The plan sent the samples into ``u_part0``'s window and the broadcast. In the RTL only ``win_wrap`` feeds ``u_part0``'s window, and samples pass from the sample FIFO through the sequencer (``hub_wdata``) to all four strips. A hub placed toward ``u_part0`` on the plan's reading puts its single-cycle path to the strip of ``u_part3`` at about 220 um, against 114 um to the farthest strip in the L.
     - serious
     - The data flow is stated as the RTL has it, and the hub is placed near the centre of the band unless a placement record shows a better place.
     - the placement and global-route records of the derivative (rect-place-1, rect-groute-1), with the worst setup path of each path class, the hub's paths to the strips among them
   * - D4
     - The plan took the strip's 12 um cap from the notch. The cap is the limit on channels between partitions, and in the L it bound the strip only because program control lay across it. The rectangle's band holds a 42 um coefficient macro, 3.5 times the cap, so without a stated reason the derivative would read as breaking the limit.
     - minor
     - The band lies inside the cluster's outline and holds the top's logic and macros, as the L's upper west quadrant does, so it is the top's own area and not a channel. The rectangle's floorplan check holds the channels between partitions to 12 um.
     - the floorplan check of the rectangle on its placement, and on a failing input with a channel wider than 12 um, where it must fail
   * - E1
     - The four-state reset bench ran on the RTL only and expected ``ID`` = ``0x5056_0001``, so both ECO runs would fail on the new ``ID``. The reset-less spare flip-flop that holds the flag exists only in the ECO's netlist, which no four-state run read, and sign-off's gate-level runs are two-state, so an ``ERROR[1]`` that comes up unknown would pass.
     - serious
     - The expected ``ID`` is a parameter of the four-state bench, which each level's check sets from the model of the sources under test. A four-state run of each ECO's final top netlist reads ``ERROR`` after power-up and after a core reset alone, and it fails on a netlist whose flag has no reset. The flag's clear takes the synchronized core reset after the ``test_mode`` select, the net that ``u_core_regs`` uses.
     - ``make eco-fourstate`` and ``make eco-fourstate-negative`` (fault ``flag-without-reset``) of each ECO top
   * - E2
     - A clean run of seven levels takes at least 4 h 57 min (release-12's five levels took 3 h 11 min, and the two ECO tops with their sign-off and own checks add about 1 h 45 min), after a rebuild of the base, the ECO's own attempts and two record runs. That is more than one working session holds, with no room for a failed first run.
     - serious
     - Each ECO top is signed off alone under ``--release`` with its record row first. The clean run starts early in a session of its own, and the documents are written while it runs.
     - the ECO records (eco-rect-signoff-1, eco-l-signoff-1) and the clean run's record
   * - E3
     - A set and a clear of ``ERROR[1]`` cannot meet, because both come through the one handshake request, which carries one address for each access. A "set wins" rule and a case for it could never be exercised.
     - minor
     - The specification and the table of outcomes say that the two cannot meet, and no such case is asked.
     - the interface's table of outcomes (row on a refused access of the active bank and a write of 1 to ``ERROR[1]``)
   * - E4
     - Release 4.0's rectangle had no committed DEF checksum (release-12 recorded only ``db011b2a``), so the ECO's start and the rule that base DEFs equal their references could not be tied to the released layout.
     - serious
     - 6166bc8's rectangle was rebuilt from a fresh clone at eight threads, its checksum starts with those digits, and ``doc/abstract/release_4.0_defs.sha256`` holds it. The match to release-12 rests on that prefix. The 4.0 hand-off and the 4.1 start are held to it.
     - ``doc/abstract/release_4.0_defs.sha256``, the ECO plan's guard and the hand-off's guard
   * - E5
     - The L's FIR window and power goal of 188.88 mW stood in ``signoff/pvpu_top.toml``, not in its locked limits, so an ECO configuration that only included the locked file would judge no power goal and read power over the whole run.
     - serious
     - The window and the goal stand in ``signoff/pvpu_top_power.toml``, which the L's base and ECO configurations both include. The rectangle's stand in its locked limits, which both of its configurations include.
     - the ``power`` and ``goals`` checks in the sign-off of ``pvpu_top_eco`` and ``pvpu_top_rect_eco``, whose configurations stand in ``flow/eco/`` and run at commit 354ebc1
   * - E6
     - ``SDFHx1`` has only ``QN``, which is also the scan link to the next ``SI``. At SS its rise slew passes 320 ps near 22 fF (about 110 um of wire), so a long direct branch to the read logic would break the slew limit on the chain net too.
     - serious
     - The flip-flop holds the flag and its ``QN`` feeds the spare ``INVx2`` of the same block, which drives the read and data logic. The chain net stays within its block, and its wire is recorded.
     - the ``slew`` check in the sign-off of both ECO tops, whose configurations stand in ``flow/eco/`` and run at commit 354ebc1, and the ECO records (wire of the chain net)
   * - H1
     - ``presetn`` is low for five ``pclk`` cycles, a ``CTRL`` read starts at the first ``pclk`` edge after it rises, and ``rst_n`` falls 6 ns after that rise. The core side still sees the APB reset through its two extra stages and starts a common-reset exchange, which clears the read's request with no answer. ``pready`` never rises, and the APB bus stays stuck until the next APB reset.
     - critical
     - The handshake's APB half gives ``done`` with an error and zero data when the exchange drops a pending request, and the transfer ends with ``pslverr``. The core side has not carried it out, or refused it while in reset (interface, table of outcomes).
     - ``reset_apb``: the transfer case at the run's clock and with ``clk`` paced to 25 ns (apb-reset-1)
   * - H2
     - ``rst_n`` and ``presetn`` are low together for six ``pclk`` cycles, ``rst_n`` rises 15 ns before ``presetn``, and ``STATUS`` is read 100 ``clk`` cycles later. It reads 0, because the core's reset note falls once acknowledged and the APB reset still asserted then clears the flag that the same common reset set.
     - serious
     - A flip-flop notes that a core reset note arrived during the current APB reset, and the APB reset clears the flag only before that.
     - ``reset_both``: the flag case at the run's clock and with ``clk`` paced to 25 ns (apb-reset-1)
