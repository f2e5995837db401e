eco-rect-signoff-1: sign-off of release 4.1's top
=================================================

``signoff run -j 8 --release signoff/pvpu_top_rect_eco.toml`` in the working build on the layout of eco-rect-1, after a whole run with ``--record`` (``SIGNOFF PASS``, 30 checks) had written the record row, which is committed. The partition's report is that of ``signoff run --release signoff/pvpu_part.toml`` in the same build (``SIGNOFF PASS``, 29 checks). The first whole run, before the record row, failed ``frozen`` on M1: the change's vias to the cells' pins are on ``VIA12``, so M1 is not among the layers that the change leaves untouched, and the configuration now holds M8, M9, Pad and V7 to V9.

::

   FAIL  frozen       12 of 13 items passed (first run)
           fail layer/M1: 27 changes: _07996_ (VIA12 new at 141.939 180.981), ...
   PASS  frozen       base_layers, ports, pins, pin_order, outline, clock_tree, layer/M8 ... layer/V9: 0 changes
   PASS  equiv        5901 of 5901 registers' next states proved equal to the synthesised netlist
   PASS  rtl          5905 of 5905 registers' next states proved equal to the RTL
   PASS  goals        power_mw 96.857 (at most 97.69); cells_added, cells_removed, cells_resized, cells_moved 0 (at most 0)
   PASS  mutants      30 of 30 caught; control 19 of 20 (the survivor of release 2.0, u_handshake_core.hold stuck at 0)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pvpu_top_rect_eco: 31 passed; not applicable: antenna, rebuilt, faults

================================ ============================== ====================
Figure                           release 4.1                    release 4.0
================================ ============================== ====================
setup at SS, ``func``            +65.0 ps                       +65.1 ps
hold at FF                       +8.1 ps                        +8.1 ps
setup at SS, ``shift``           +77.9 ps (``req_addr`` to      --
                                 ``resp_rdata[1]``)
power over the FIR window        96.857 mW                      96.856 mW
drop, VDD and VSS                0.434%, 0.625%                 0.434%, 0.625%
worst slew, SS                   194.5 ps                       --
port skew of ``clk`` at SS       11.3 ps (limit 40.7)           11.4 ps
coverage, lines and branches     99.83%, 99.57%                 --
wire                             276,130 um                     275,755 um
================================ ============================== ====================

Release 4.0's figures are release-12's; the dashes are figures that its record does not give. The drop split of both levels (``make OUTLINE=rect eco-ir-split``) is 0.561% for VDD and 0.748% for VSS of 3%. Sign-off's draw of mutants has none in the flag's new code.
