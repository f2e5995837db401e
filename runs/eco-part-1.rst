eco-part-1: the rounding ECO on the frozen partition, routed, setup missed
==========================================================================

The scaler's rounding changes from half up to half to even (``eco/round_half_even.patch``, see the ECO document). ``make eco`` patched a copy of the frozen sources, synthesized it (20,551 cells), and copied the fan-in cones of the 8 changed registers (``result[0]`` and ``result[16]`` of each lane's scaler) onto the frozen partition's final database. Two repair rounds sized and buffered the new cells only, and the partition's own finish, report, abstract and timing-model scripts wrote the views into ``build/eco/final``.

Incremental routing among the frozen wires did not close at the south ends of the register file's pin channels, where the frozen layout was already at 116% of what global routing could fill. The 360 spare gates stood there. They were removed, which ``[frozen]`` lists under ``except``, and every signal net was routed again. The router then closed after several calls, each taking up the wires of the nets it had marked once its count stopped falling. The ECO's sign-off configuration was run in groups, each with ``signoff run signoff/pvpu_part_eco.toml --only``:

=========================================== ===================================================
Groups of ``pvpu_part_eco`` run             Result
=========================================== ===================================================
lock, design, bench                         PASS, 12 runs of the patched bench
equiv, rtl, frozen                          PASS (frozen after the 8 swept gates were listed)
routing, placement, grid, macros            PASS, no router marker
slack, electrical, clocks                   slack FAIL: setup -58.4 ps at SS in ``func``,
                                            92 of 6,686 endpoints, -1.937 ns in all; hold
                                            +10.8 ps; electrical and clocks PASS
=========================================== ===================================================

The ECO's own checks pass: the abstract's outline and 576 pins are identical to the frozen ones (``lef_check.txt``), the frozen scaler fails 8 words of the patched ``mixed_scale`` case while the patched one passes (``make eco-bench-negative``), and the final netlist is equivalent to the patched RTL (``make eco-equiv``). Against the frozen partition, 466 cells were added and 368 removed (360 spare gates and 8 gates of the old cones), none moved or resized.

The worst paths run from the block exponent register ``exp_p0`` through the shift decode into the scalers. The new bit-0 logic sits behind the frozen bit-0 logic, four gates deep, and its decode taps load buffers that frozen paths to bits 20 to 31 share. The first routed round missed by 35.0 ps (flow estimate), and the second repair round made it worse (75.5 ps by the flow, 58.4 ps at sign-off), since neither round may touch frozen cells. The next step is a bit-0 patch of one gate whose side input (``upper[0] | sticky | ~half``) is computed off the critical path, fed by its own buffered copy of the exponent.

Not run on the ECO: a whole sign-off, coverage, mutants, gate-level simulation, size, structure, crossings, DRC, LVS, power, drop, corners, parasitics, constraints, and flat timing of both levels. The top has not been reassembled on the ECO partition (``make eco-top`` and ``signoff/pvpu_top_eco.toml`` are ready for it).
