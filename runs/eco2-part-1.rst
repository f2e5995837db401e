eco2-part-1: the rounding ECO again, one gate on each bit 0
============================================================

The first ECO (eco-part-1, eco-part-2) copied the synthesized cones of the 8 changed registers into the frozen partition. Its new bit-0 logic sat four gates behind the frozen bit-0 logic and loaded the exponent decode's buffers, it took out all 360 spare gates, every signal net was routed again (15,837 nets) and 721 cells were swapped to SLVT to close setup. This run makes the change again from the same patch (``make eco2``, ``flow/eco2.mk``), as one gate on the path into each ``result[0]`` and ``result[16]``.

Half to even differs from half up only in bit 0, and only where half up sets it over an even ``upper``. So the new next state of bit 0 is the frozen one ANDed with ``keep = upper[0] | sticky | ~half``. Each lane has:

* an ``AND2x2`` between the frozen XOR and the register's D pin, placed beside the register
* the side term ``keep`` for both halves of the lane, 125 cells from ``flow/eco2/round_keep.sv``, mapped on its own against a 300 ps period (``flow/sdc/round_keep.sdc``)
* an ``INVx1`` beside each of the 50 dump registers that the side term reads, so that the register's own net gains one small pin and no long branch
* an ``INVx3`` for each bit of its own copy of the block exponent, fed by one ``BUFx4`` tap beside each bit of ``exp_p0``

The cells, spare inverters and connections are written by ``flow/eco2/patch.py`` and made by ``flow/eco2/place.tcl`` on the frozen final database. ``flow/eco2/route.tcl`` routes the changed nets in a session of its own, read from the DEF, in which every other net is made special with its shapes as special wires, and ``flow/eco2/splice.py`` puts the routed nets back into the patched DEF, whose other nets keep their own text. The final netlist is equivalent to the patched RTL (``make eco2-equiv``).

Attempts
--------

All figures are the flow's, at SS in ``func``, and each attempt was run from the frozen database.

=== ================================================================ =====================================================
#   Change                                                           Result
=== ================================================================ =====================================================
1   side term on the dump registers' outputs, spares of every kind,  global routes among the held wires overflowed on 164
    cells at the mean of what they connect                           edges at y 76 to 84 um; 8,195 router markers, 134
                                                                     pins of new cells with no access (held wires over
                                                                     them)
2   the nets over new cells' pins free to move                       about 3,000 markers left after six calls, mostly
                                                                     between new nets at the spares and dump registers
3   every frozen net free to move, wires kept (for comparison)       0 markers, but 2,263 frozen nets moved
4   side term placed south of y 73 um, where frozen wires fill 15 to 0 markers without spares; 0 with spare inverters;
    35% of the tracks against 50 to 60% at y 76 to 88 um             95 markers after six calls with spare NAND2 and NOR2
                                                                     gates as well
5   as 4 with spare inverters, timing                                -54.7 ps: the dump registers' nets carried the side
                                                                     term's pins and branches (10.5 fF, 156 ps on an
                                                                     ``SDFHx1``)
6   an inverter beside each dump register                            -84.7 ps on the side term, whose area-mapped gates
                                                                     and spare inverters drove long wires
7   repair of the new cells on global routes, frozen cells and nets  -132.4 ps: repair had made cells smaller and used
    under dont_touch                                                 barred ``xp`` cells, since global routes missed the
                                                                     detours among held wires
8   barred cells kept out, no cell made smaller, 80 ps margin        0.0 ps
9   the lanes' exponent copies as new ``INVx3`` in place of spare    +6.4 ps, but frozen paths lost up to 36 ps where the
    ``INVx2``                                                        router moved their nets round new cells, three clock
                                                                     nets among them
10  clock nets and nets of paths under 60 ps held in any case        +6.2 ps; sign-off +14.85 ps setup, +10.3 ps hold
11  whole sign-off run                                               electrical failed: the spares' tie net of lane 0,
                                                                     routed anew, gave 76 spare inputs 350 to 412 ps of
                                                                     slew (limit 320 ps)
12  tie nets keep their wires, and the spares that stay are tied by  electrical passes; +6.3 ps by the flow, +15.1 ps at
    a new tie cell for every 64 pins                                 sign-off
13  whole sign-off run                                               grid failed: 2,722 supply pins of the finish's fill
                                                                     on no net, since the DEF read back carries no
                                                                     global connection rules; ``flow/eco2/load.tcl`` now
                                                                     sets them
=== ================================================================ =====================================================

The spare gates of every kind stand in one cluster a lane at y 77 to 84 um, the densest rows of the partition. Gates that take them bring their nets into those rows, so only the spare inverters are used, for the side term's own inverters (``ECO2_SPARE_KINDS`` in ``flow/eco2.mk``). The exponent copies need more drive than a spare ``INVx2`` has.

A held net that the router's markers name after six calls is set free for another call of the stage, three calls at most. In the final run the first call closed.

Result
------

=============================================== ==============================================
Figure                                          Value
=============================================== ==============================================
cells added                                     706: 448 of the side term (4 x 125, less 40
                                                spare inverters and 12 that repair rebuilt), 8
                                                rebuilt by repair, 200 dump inverters, 24
                                                exponent inverters, 6 taps, 8 bit-0 gates, 12
                                                tie cells
cells removed, resized, moved                   0, 0, 0 of 25,143 frozen cells, fill aside
spare gates used                                40 ``INVx2`` (10 a lane), 320 kept, none removed
frozen nets rerouted                            422 of 25,645: 218 whose pins changed (200 dump
                                                registers, 6 ``exp_p0`` bits, 8 bit-0 nets, 4
                                                tie nets) and 204 moved to make way for new
                                                cells' pins, all at y 64 to 88 um
new nets                                        746
router markers                                  0 in the first call
fill cells back in their frozen places          25,337 of 26,099
flow timing (``timing_func.txt``)               +6.3 ps setup at SS, +7.2 ps hold at FF
=============================================== ==============================================

No layer is unchanged: the new branches and the moved nets use every routing layer, M2 to M5, so ``[frozen]`` holds no layers. No cell was swapped to SLVT, since no path misses setup.

The picture ``runs/pvpu_part_eco2.png`` shows the scalers' end of the partition (y 50 to 110 um), with the new cells in red and the spare inverters in use in blue.

Not run in this record: the whole sign-off, which eco2-part-signoff-1 records.
