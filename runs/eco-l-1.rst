eco-l-1: ERROR.COEF_ACTIVE in metal only on release 2.0's L, not closed
=======================================================================

``make eco-final eco-flat-timing`` on release 2.0's final top, whose DEF equals ``doc/abstract/release_2.0_defs.sha256``, with the same patches, difference and scripts as the rectangle (eco-rect-1). The change is made: no cell is added, removed, resized or moved (0 of 124,043, fill included), 15 spares are taken (11 in ``sequencer2``, 3 in ``results3``, 1 in ``reduction2``), 14 nets are new and 16 released nets change their pins, no other net moves, and only M2 to M5 and V1 to V4 change. The plan's exhaustive comparison with the patched RTL passes for all four registers. Flat setup at SS misses at ``u_handshake_core.resp_rdata[1]``, so the L's release stays 2.0 and the item stands in ``signoff/pending``.

Cause
-----

``u_core_regs`` and ``u_apb`` have no spare block of their own, and in the L every block stands 63 um or more from the handshake and core registers (``reduction2`` 63.4 um, ``sequencer2`` 64.4 um and ``results3`` 69.3 um from the shadow decode ``_14378_``), against 25 to 35 um in the rectangle. The terms of the flag and of ``resp_rdata[1]`` need the address decode and the active-bank compare, which are on the path from ``req_addr`` and ``active`` to ``resp_rdata[1]``. Their branches of 60 to 110 um to the blocks load those nets, and the new gate at the register adds its own delay:

The released layout has +221.0 ps of flat setup at that register (its worst path there comes from ``req_addr[2]``). In the best plan the worst path comes from ``active`` through the compare ``_14378_`` (AO221x1, 91.9 ps with its new 62.7 um branch into ``sequencer2``) and ``_16346_`` (AND3x1, 98.7 ps with its new branch), then the new ``AO21x2`` (37.7 ps with its wires), and ends at -5.9 ps. The path from ``req_addr`` falls from +221.0 to +86.6 ps.

Attempts
--------

=== ==================================================================== ==================== =================
#   Plan                                                                 Flat setup at SS     Limit
=== ==================================================================== ==================== =================
1   ``AO21`` at the data pin, spares nearest the logic, the flag's own   -24.9 ps             the detour of the
    logic first (``results3``)                                                                register's data
2   site chosen by the released slack (``rebuffer6662/A``, the           -5.9 ps              the branches on
    ``AO21`` in ``reduction2``), the changed registers' gates before                          the decode nets
    the flag's logic
3   as 2, with the buffer ``rebuffer6662`` bypassed by the new gate      -91.8 ps             an ``AO21x2``
                                                                                              driving 70 um
4   as 2, literals taken from the net with the most slack where          -29.3 ps             other copies of
    several give the same function                                                            the decode nets
5   as 4, nets under 200 ps of slack read only where no other term       -29.3 ps (the same   no term without
    serves                                                               plan)                them
=== ==================================================================== ==================== =================

The flow keeps plan 2, which the rectangle also takes. Its other flat figures on the L are: ``func`` at FF +187.2 ps setup and +7.2 ps hold, ``shift`` at SS +86.6 ps and +22.6 ps, ``shift`` at FF +443.6 ps and +7.2 ps. The router left no marker, and the flag's ``QN`` net keeps its released wire. A change that closes here needs spare gates near ``u_handshake_core`` and ``u_core_regs``, which only a new base layout can place. The ECO's own checks other than flat timing pass on the L: scan shift through the nine chains and 32 lockup latches (18,095 flip-flops, 0 wrong), the four-state runs of the patched RTL and of the final netlist, each planted fault, the new cases against release 2.0 and the ECO, and the 30 changed nets against ``eco/release_2.1_nets.txt``. The flag's ``QN`` net has a slew of 45.7 ps at SS, and the worst changed net 204.1 ps (``_08045_``). Its sign-off is eco-l-signoff-1. Its hand-off was not written, since release 2.0 stays the L's design.
