top-mutants-1: mutants of the top-level bench
==============================================

The first mutant run at the top (``signoff run signoff/pvpu_top.toml --only mutants``, 212 s) passed its bars with 28 of 30 mutants caught over all modules and 17 of 20 in control logic. Five survivors were left. Each was worked back from the RTL to the port behaviour that it changes, judged by the specification, and the bench was extended where a change exists.

============================================================== ================================================================
Survivor                                                       Outcome
============================================================== ================================================================
``u_apb.idle`` ignores a pending request                       caught by ``test=reset_apb``: a coefficient write waits for a
                                                               stopped core clock through an APB reset, and the next read
                                                               returned the write's response
``common_req`` dropped before the APB side acknowledges        caught by ``test=reset_both``: a swap request waits through a
                                                               common reset too short for the APB side to see
read-out issued in a window-load cycle                         caught by ``test=short_blocks``: one-block operations taken 32
                                                               cycles apart put a window load in the read-out slot
inverted clock at one scaler's clock gate                      no port change: the registers behind it capture values that
                                                               change only at rising edges, and dumps are 16 cycles apart
``finish`` ignores ``hold`` in the core-side handshake         no port change: the response registers it reloads are read
                                                               only after a later access reloads them again
============================================================== ================================================================

A second draw (``--seed 2``) found two more observable survivors, now caught (the APB reset bypassing its synchronizer, by an exact wait-state check, and SCRATCH written without a completed transfer, by random values on the idle bus). Two survivors of that draw change no port either: the scan enable stuck on at one scaler's clock gate, and a count that cycles through values that are never decoded.

========================= =============== ===============
Draw                      Before          After
========================= =============== ===============
default, all modules      28 of 30        29 of 30
default, control logic    17 of 20        19 of 20
seed 2, all modules       27 of 30        28 of 30
seed 2, control logic     19 of 20        20 of 20
========================= =============== ===============

Coverage of the RTL by all runs: 99.82% of lines and 99.58% of branches (238 of 239). The one line not reached is the aligned load of both window registers, which the sequencer never issues.

A weakness found by reasoning, not by the mutant draw: no SUM case had a carry running more than 31 bit positions through the final 44-bit sum, so a prefix adder missing its last level passed every run. Bench run ``test=lane_mask`` now adds SUM operations whose totals are near zero from lane sums of about 2^28 of opposite signs, with carries from bit 3 to bit 43. It fails the prefix adder without its span-32 level (it reads 0xFFFFFFF000000002 for a total of 2) and without its span-16 level, each made by hand in a copy of the RTL.
