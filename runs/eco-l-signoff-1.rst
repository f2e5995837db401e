eco-l-signoff-1: sign-off of the L's ECO top, not released
==========================================================

``signoff run -j 8 signoff/pvpu_top_eco.toml`` in the working build on the layout of eco-l-1, without the release bars, since ``signoff/pending`` lists the L's ECO. Every check passed but ``record``, which had no row yet. A whole run with ``--record`` then wrote the row, which is committed, and gave ``SIGNOFF PASS`` without the release bars (30 checks).

::

   PASS  slack        setup/func/SS 0.01505 ns, u_core_regs.active$_SDFF_PP0_/QN to u_handshake_core.resp_rdata[1]$_DFFE_PP_/D
   PASS  slack        hold/func/FF 0.007597 ns, smp_data[127] to u_smp_fifo.g_slot[5].word[127]$_DFF_P_/D
   PASS  frozen       base_layers, ports, pins, pin_order, outline, clock_tree, M6 to M9, Pad, V5 to V9: 0 changes
   PASS  goals        power_mw 97.423 (at most 188.88); cells_added, cells_removed, cells_resized, cells_moved 0
   ERROR record       runs/signoff.csv has no row for pvpu_top_eco: run once with --record, and commit it
   SIGNOFF FAIL pvpu_top_eco (not signed off): 30 passed; failed: record

================================ ============================== ====================
Figure                           L's ECO                        release 2.0
================================ ============================== ====================
setup at SS, ``func``            +15.1 ps (``active`` to        +40.6 ps
                                 ``resp_rdata[1]``)
hold at FF                       +7.6 ps                        +7.5 ps
power over the FIR window        97.423 mW                      97.42 mW
drop, VDD and VSS                0.581%, 0.855%                 --
worst slew, SS                   258.4 ps                       --
================================ ============================== ====================

Release 2.0's figures are r20-top-signoff-2's. Sign-off times the top with the partitions' timing views and meets setup at the changed register by 15.1 ps, while flat timing of both levels misses it by 5.9 ps (eco-l-1), so the L's ECO stays unreleased. The power goal and window come from ``signoff/pvpu_top_power.toml``, the same file as release 2.0's configuration.
