eco-rect-1: ERROR.COEF_ACTIVE in metal only on release 4.0's rectangle
=======================================================================

``make OUTLINE=rect eco-final eco-flat-timing eco-checks eco-checks-negative eco-bench-negative`` on release 4.0's final top, whose DEF equals ``doc/abstract/release_4.0_defs.sha256`` (the plan's guard checks it). The partition is release 2.0's. The difference of the two syntheses names ``u_apb.prdata[0]``, ``u_apb.prdata[1]``, ``u_handshake_core.resp_rdata[1]`` and the new ``u_core_regs.coef_flag``, and the plan compared every one of them with the patched RTL's synthesis over all patterns of its support (22 and 25 variables) before writing the patch.

The change against the released top
-----------------------------------

=========================================== ============================================================
Item                                        Release 4.1 against release 4.0
=========================================== ============================================================
cells added, removed, resized, moved        0, 0, 0, 0 of 98,689, fill included
spares taken                                16: ``SDFHx1`` 1, ``INVx2`` 2, ``NOR2x2`` 4 (one as an
                                            inverter), ``NAND2x2`` 2, ``OAI21x1`` 1 (as a NAND2),
                                            ``AOI21x1`` 1 (as a NOR2), ``AND2x2`` 1, ``OR2x2`` 2,
                                            ``AO21x2`` 2
blocks                                      ``sequencer2`` 12, ``reduction1`` 4
spares kept, tied                           224 of 240, and all 32 tie cells
nets                                        15 new, 14 released nets whose pins changed (5 of them
                                            lost a pin and were routed anew), 0 other nets moved, of
                                            21,265
layers changed                              M2 to M7 and V1 to V6; M6, M7, V5 and V6 only where a net
                                            that lost a pin was routed anew
layers untouched, held by ``[frozen]``      M8, M9, Pad, V7, V8, V9
=========================================== ============================================================

The flag's flip-flop is ``spare_sequencer2_SDFHx1_0``, 25.7 um from the centre of the registers it reads and that read it. It keeps its place on its chain, with ``SI`` and ``SE`` as they were. Its ``QN`` net (``scan_spare_sequencer2_SDFHx1_0``) keeps its 1.9 um of wire to the next ``SI`` and gains only the block's ``INVx2``, and its slew at SS is 48.6 ps. The data pins of ``prdata[0]`` and ``prdata[1]`` were left as they are: the change enters at an input of their read multiplexers (``_16226_/B``, ``_16234_/A1``), where the released layout has over 4 ns of slack. ``resp_rdata[1]`` takes its new term through an ``AO21x2`` at its data pin. ``sequencer2`` and ``reduction1`` are the nearest blocks to the handshake and core registers, 25 to 35 um from them, since ``u_core_regs`` and ``u_apb`` have no block of their own.

Reach and wires
---------------

The farthest released cell that each spare joins stands 10.1 to 50.3 um from it. The longest new branches are those of the decode nets into ``sequencer2`` (``_07996_`` 59.0 um, released 32.7 um; ``_08051_`` 33.9 um, released 0.3 um). The worst slew on a changed net at SS is 178.7 ps (``_08045_`` into ``spare_sequencer2_NOR2x2_0/A``), against the limit of 320 ps, and the ties of the two blocks stay at 9.3 and 1.4 ps (``make OUTLINE=rect eco-slew``).

Timing
------

Flat timing of both levels (``make OUTLINE=rect eco-flat-timing``):

======================================= ================= =================
Mode and corner                          setup             hold
======================================= ================= =================
``func`` at SS                           +20.6 ps          +25.5 ps
``func`` at FF                           +195.3 ps         +7.7 ps
``shift`` at SS                          +55.3 ps          +25.5 ps
``shift`` at FF                          +447.4 ps         +7.7 ps
======================================= ================= =================

The worst setup at SS is release 4.0's own path inside ``u_part0`` (+20.6 ps, as in release-12). The worst hold at FF, +7.7 ps, is on ``u_strip1.bc_wdata[70]`` to ``[71]``, a path that the change does not join. Release 4.0 in the same build has +8.4 ps of flat hold at FF (``func``) and +194.8 ps of setup, so that path lost at least 0.7 ps, which was not traced further; the extraction of the whole top is redone after the change. The new paths at SS: ``req_addr[2]`` to ``resp_rdata[1]`` +55.3 ps against the one-period limit of crossings, ``active`` to ``resp_rdata[1]`` +78.4 ps, ``req_addr[2]`` to the flag's flip-flop +319.7 ps, and into ``prdata`` over 4.4 ns. At FF the first two have 447.4 and 397.3 ps of setup slack.

The first plan of this top put the ``AO21`` at ``resp_rdata[1]`` in ``reduction1``, 32 um from the register, because the flag's own logic had taken ``sequencer2``'s gates first; flat setup at SS was then -2.1 ps on ``req_addr[2]`` to ``resp_rdata[1]``. The plan now places the changed registers' gates first and chooses their sites by the released slack, and the flag's logic takes what is left.

Own checks
----------

========================================================= ==================================================================
Check                                                     Result
========================================================= ==================================================================
scan shift, nine chains, 32 lockup latches                18,095 flip-flops shifted, 0 wrong, 0 unknown
four-state reset, patched RTL and final netlist           pass, ``ID`` 0x5056_0002, ``ERROR`` 0 after power-up and after
                                                          a core reset alone
four-state reset, netlist with the flag's reset removed   fails as it must (``ERROR`` reads ``0000000X``)
plan's comparison, patch with an ``AO21``'s pins swapped  fails as it must
new cases on release 4.0's RTL and final netlist          fail on ``ERROR[1]`` and ``ID`` alone, in all seven runs
new cases on the patched RTL and the final netlist        ``BENCH PASS`` in all seven runs
changed nets against ``eco/release_4.1_nets.txt``         29 nets, as listed
utilization and SLVT share                                top's own 19.6%, SLVT 0%
========================================================= ==================================================================

Not run here: the equivalence checker on the whole top. With the lockup latches feeding the partitions' ``scan_in``, it compared those box pins and left 11,573 registers without partners. The equivalence of the final netlist with the patched RTL rests on sign-off's ``equiv`` and ``rtl`` checks (eco-rect-signoff-1) and on the plan's exhaustive comparison of the four changed registers.
