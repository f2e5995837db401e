Engineering change orders
=========================

Releases 2.1 and 4.1 changed the released tops of releases 2.0 and 4.0 in metal only, with their spare cells. Release 2.1 missed flat setup timing and was not released, and release 4.2 carries release 4.1's change on a new layout of the rectangle's top, synthesized from the patched sources. The metal-only ECO therefore belongs to no build at the head. Its files stand in the tree, where no make target, CI step or level of ``make signoff`` reads them: the scripts in ``flow/eco/`` with their make includes ``top_eco.mk`` and ``top_eco_bench.mk``, the configurations ``flow/eco/pvpu_top_eco.toml`` and ``flow/eco/pvpu_top_rect_eco.toml`` with their design file ``flow/eco/pvpu_top_eco.json``, ``tools/eco_difference.sh``, and the lists of changed nets ``eco/release_2.1_nets.txt`` and ``eco/release_4.1_nets.txt``. They run at commit 354ebc1, which builds the released layouts of releases 2.0 and 4.0 that they start from. Each file here is byte for byte that commit's, where the make includes stand in ``flow/``, the configurations in ``signoff/``, the design file in ``designs/``, and the configurations' record rows in ``runs/signoff.csv``. The section below describes them as they ran there. The patches in ``eco/`` are still applied by ``flow/patched.mk`` for the rectangle's build. Releases 1.0 and 1.1 changed the frozen partition by ECO, and their history follows in "ECOs of the partition".

ERROR.COEF_ACTIVE on the released tops
--------------------------------------

A refused APB access of the active coefficient bank sets the sticky flag ``ERROR[1]`` (``COEF_ACTIVE``), and ``ID`` reads ``0x5056_0002`` (specification, Coefficient store; interface, APB). The change is made on both released tops by the same patches and scripts. The partition is release 2.0's and does not change, and ``rtl/`` keeps release 2.0's function.

Patches
^^^^^^^

========================================= ==============================================================================
Patch                                     Change
========================================= ==============================================================================
``eco/coef_active_flag.patch``            ``rtl/pvpu_core_regs.sv``: the flag, its set term (an access of the active
                                          bank while the core is out of reset), its clear by bit 1 of a write of
                                          ``ERROR``, its reset and its read in bit 1 of ``ERROR``;
                                          ``rtl/pvpu_apb.sv``: ``ID`` = ``0x5056_0002``
``eco/coef_active_model.patch``           ``model/pvpu_model.py``: the flag and the new ``ID``, with self-tests;
                                          ``model/gen_cases.py``: the new cases in the existing runs
========================================= ==============================================================================

Make copies ``rtl``, ``model`` and ``tb`` into ``build/eco/src``, applies the patches in name order with no fuzz, and stops if a hunk needs an offset or fails. The testbench is not changed.

The change
^^^^^^^^^^

The ECO is planned from the synthesized difference of the two RTLs, never from coordinates. Both RTLs are synthesized by the top's own script, and the equivalence checker, with registers paired by name, names the registers whose next state differs: ``u_apb.prdata[0]``, ``u_apb.prdata[1]``, ``u_handshake_core.resp_rdata[1]`` and the new ``u_core_regs.coef_flag``. ``flow/eco/plan.py`` then works on the released top's final netlist:

* For each register it takes the support of the old and the new next-state function and enumerates every pattern of it, at most 2^26, so both functions are exact. Every net of the released top whose function lies within that support is a candidate literal.
* The new register goes on the spare ``SDFHx1`` nearest the registers that it reads and that read it. Its next state is ``set | (flag & keep)``, with both terms found as products of literals, and the cleared state comes through ``D`` from the synchronized core reset after the ``test_mode`` select, since the spare has no reset pin. The flip-flop keeps its place on its chain, with ``SI`` and ``SE`` as they were. Its ``QN`` is also the chain's link, so it drives only the spare ``INVx2`` of the same block, which gives the flag to the logic.
* For each changed register, every input pin of its cone that no other register reads is tried as the site of one more gate (an OR with a product of literals, or an AND with one's inverse). The site is chosen by the released design's setup slack at that pin, less the new gate and the detour of its wires, from a timing run of the released top at SS.
* Each gate takes the nearest free spare of a kind that gives its function. An ``OAI21`` with both OR inputs on one net serves as a ``NAND2`` and an ``AOI21`` as a ``NOR2``, as the spare plan intends.
* Before the patch is written, the patched netlist is compared with the patched RTL's synthesis over every pattern of each changed register's support, and the plan stops on any difference. This comparison fails as it must on a patch with two inputs of an ``AO21`` swapped (``make eco-plan-negative``).

``flow/eco/connect.tcl`` makes the connections on the released database: the spares leave their ties, the new nets join them, and the changed pins move. No cell is added, removed, resized or moved. ``flow/eco/route.tcl`` then routes, in a session of its own from the DEF, only the nets whose pins changed. Every other net, the clock nets included, is held as special wiring, so the router can not move it. The new wires stay on M2 to M5. A net that lost a pin is routed anew, since its old stub would short. The routed nets are spliced into the patched DEF, the released fill stays, and the final database, netlist and parasitics are written (``flow/eco/finish.tcl``). ``flow/eco/count.py`` compares the final DEF with the released one.

Make targets
^^^^^^^^^^^^

Each target takes ``OUTLINE=rect`` for the rectangle, and works in ``build/pvpu_top_eco`` or ``build/pvpu_top_rect_eco``. The released top is read, never rebuilt, and the plan stops unless its final DEF equals its release's checksum.

=========================== =============================================================================
Target                      Result
=========================== =============================================================================
``eco-src``, ``eco-cases``  the patched copy in ``build/eco/src``, its model's self-test and its cases
``eco-synth``               the patched top, synthesized by the top's own script and settings
``eco-plan``                the difference, the released top's slack at SS and the patch of connections
``eco-route``               the connections on the released database and the changed nets routed
``eco-final``               the final database, DEF, netlist, parasitics, GDS and the count against the
                            released layout
``eco-nets``                the changed nets against ``eco/release_2.1_nets.txt`` or
                            ``eco/release_4.1_nets.txt``, and no other net moved
``eco-checks``              scan shift, four-state runs of the patched RTL and of the final netlist, flat
                            timing, cells and utilization, the drop split, the changed nets' slews
``eco-checks-negative``     the four-state check on a netlist without the flag's reset, and the plan's
                            comparison on a patch with two pins swapped, each of which must fail
``eco-bench-negative``      the new cases on the released RTL and netlist, which must fail for the new
                            reasons alone, and on the patched RTL and the ECO's netlist
                            (``ECO_BENCH_NETLIST``), which must pass
=========================== =============================================================================

Results
^^^^^^^

============================================ =============================== ===============================
Item                                         Release 4.1 (rectangle)         L (release 2.1, not released)
============================================ =============================== ===============================
cells added, removed, resized, moved         0, 0, 0, 0                      0, 0, 0, 0
spares taken, of 240                         16 (``sequencer2`` 12,          15 (``sequencer2`` 11,
                                             ``reduction1`` 4)               ``results3`` 3, ``reduction2`` 1)
nets new, released nets rerouted, moved      15, 14, 0                       14, 16, 0
layers changed                               M2 to M7, V1 to V6              M2 to M5, V1 to V4
sign-off setup at SS, hold at FF             +65.0 ps, +8.1 ps               +15.1 ps, +7.6 ps
flat setup at SS, hold at FF                 +20.6 ps, +7.7 ps               -5.9 ps, +7.2 ps
worst new path at SS                         +55.3 ps (``req_addr[2]`` to    -5.9 ps (``active`` to
                                             ``resp_rdata[1]``)              ``resp_rdata[1]``)
record                                       eco-rect-1, eco-rect-signoff-1  eco-l-1, eco-l-signoff-1
============================================ =============================== ===============================

The L's change does not close: its spare blocks stand 63 um or more from the handshake and core registers, and the branches from the decode nets slow the path to ``resp_rdata[1]`` (eco-l-1). Release 2.0 stays the L's released design, and a change of the L that touches these registers needs spare gates beside them in a new base layout.

ECOs of the partition
---------------------

Release 1.0 made the scaler of every lane round its results half to even, and release 1.1 made it saturate them symmetrically. Both changes were made after sign-off, as engineering change orders on the partition, whose RTL, scripts and database stayed as they were signed off. Neither change alters the outline, the pins or the floorplan of the top. Release 2.0 has the same function in its RTL (specification, Block floating point), so this document keeps the ECOs as the history of releases 1.0 and 1.1.

The ECO flows, patches and sign-off configurations live at commit fc849b9 for release 1.0 and at commit 0390b68 for release 1.1. ``make signoff`` on a clean checkout of either commit rebuilds every level of that release from its sources, with the released ECOs that it carries, and signs it off (release-3 and release-4). The make targets, scripts, patches, configurations and build folders named below are those of these commits and are not on the line of release 2.0.

The rounding change was made twice from the same patch. The released one, in release 1.0, is the second (``make eco2``), which adds one gate on the path into each changed register and routes only the nets that it creates or touches. The first one (``make eco``) copied the synthesized logic cones into the partition and routed every signal net again. It has configurations of its own and is rebuilt at both commits by ``make eco eco-top``, outside ``make signoff``. The saturation is a metal-only change of release 1.0's partition (``make eco3``, commit 0390b68).

Rounding rule
^^^^^^^^^^^^^

The scaler shifts the 40-bit dump register left by the block exponent ``e`` and keeps the top 16 bits. With ``n = acc * 2^e`` taken in 40 bits, the fields of ``n`` are:

============ ========== ======================================================
Field        Bits       Use
============ ========== ======================================================
``upper``    39:24      the result before rounding
``half``     23         the first bit below the result
``sticky``   22:0 (OR)  any bit below ``half``
============ ========== ======================================================

The result is ``upper + 1`` when ``half`` is set and either ``sticky`` or ``upper[0]`` is set, and ``upper`` otherwise. An ``upper`` of 32767 is never incremented, so 32767.5 and more saturate to 32767. As a formula,

.. math::

   y = \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{acc \cdot 2^{e}}{2^{24}}\right)\right)

where rne rounds to the nearest integer and an exact half to the even one. The sticky bit is taken from the unshifted dump register, as the OR of its bits ``22 - e`` to 0 (none for ``e`` of 23 or more), selected by the mask ``(2^23 - 1) >> e``. It is therefore ready before the shifter's output, and the shifter and the incrementer stay as they were.

=========================== ======= ============
``acc * 2^e / 2^24``        Half up Half to even
=========================== ======= ============
1.5                         2       2
2.5                         3       2
-1.5                        -1      -2
-2.5                        -2      -2
32767.5                     32767   32767
-32767.5                    -32767  -32768
=========================== ======= ============

Half up and half to even differ only at an exact half over an even ``upper``, where half up sets bit 0. Only bit 0 of each result changes, so exactly 8 registers of the partition take a new next state: ``result[0]`` and ``result[16]`` of each lane's scaler.

Patch
^^^^^

``eco/round_half_even.patch`` changes, against the frozen sources:

* ``rtl/pvpu_scaler.sv``: the function ``round_half_even`` with the sticky bit, in place of ``round_half_up``
* ``model/pvpu_model.py``: ``round_scaled`` rounds half to even, and the self-test expects it, with exact halves of both signs, after a shift, and at the saturation limit
* ``model/gen_cases.py``: the mixed-scale case ends with two blocks of exact halves. A tap of 3 on 21845 sets the exponent to 23, so every odd product is an exact half, and 32767.5 and -32767.5 occur. A tap of 2047 on 32767 sets the exponent to 13, and samples near 1024 modulo 2048 fall exactly on, a least significant bit above and a least significant bit below a half.

The frozen files are never edited. At both commits, make copies them into ``build/eco/src``, applies the patch there with ``patch -p1`` and no fuzz, and stops if a hunk needs an offset or fails.

Make targets of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The targets of the rounding ECOs are in ``flow/eco.mk``, ``flow/eco2.mk`` and ``flow/eco_top.mk`` at commits fc849b9 and 0390b68.

====================== =================================================================================
Target                 Result in ``build/eco``
====================== =================================================================================
``eco-src``            the patched copy of ``rtl``, ``model`` and ``tb``
``eco-cases``          the copy's test cases, after the model's self-test
``eco-synth``          the patched partition, synthesized by the partition's own script and settings
``eco-route``          the patch on the frozen database, placed, repaired on placement and routed
``eco-final``          a repair round on the extracted wires, further router calls, the SLVT swap, then
                       fill, database, DEF, netlist, SPEF, GDS, LEF, Liberty of each corner, timing and
                       the LEF check
``eco-equiv``          the final netlist proved equal to the patched RTL
``eco``                all of the above
``eco-lef-negative``   the LEF check on the new abstract with one pin shape moved, which must fail
``eco-bench-negative`` the mixed-scale run with the frozen scaler, which must fail, and with the patched one
====================== =================================================================================

The second ECO has targets of its own (``flow/eco2.mk``), which read the patched copy and its synthesis from ``build/eco``:

====================== =================================================================================
Target                 Result in ``build/eco2`` and ``build/eco2_top``
====================== =================================================================================
``eco2-keep``          the side term of one lane, mapped on its own
``eco2-route``         the patch placed and repaired on the frozen database, then routed among held wires
``eco2-final``         fill, database, DEF, netlist, SPEF, GDS, LEF, Liberty of each corner, timing, the
                       LEF check and the count of cells and wires against the frozen layout
``eco2-equiv``         the final netlist proved equal to the patched RTL
``eco2``               the test cases, the patched copy's synthesis and all of the above
``eco2-top``           the top's signed-off layout merged with this partition, and its abstract for the top
``eco2-flat-timing``   both levels timed flat with this partition
``eco2-checks``        scan shift through the partition's eight chains, and its cells by Vt flavour
====================== =================================================================================

Every stage runs on 4 threads. The frozen partition in ``build/pvpu_part`` is read and hashed into the stamps, and is never a make prerequisite, so no ECO target can rebuild it.

Released ECO: one gate on bit 0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Half up and half to even differ only where half up sets bit 0 over an even ``upper``. The new next state of bit 0 is therefore the frozen one ANDed with a side term,

.. math::

   keep = upper[0] \lor sticky \lor \lnot half

and each of the 8 changed registers gets one ``AND2x2`` between its frozen XOR and its D pin, beside the register. The frozen bit-0 logic, and every other frozen path, gains no gate. ``keep`` is computed for both halves of a lane in parallel with the frozen shifter, from the unshifted dump registers and the lane's own copy of the block exponent:

=============================== ==============================================================================
Part                            Cells
=============================== ==============================================================================
side term of a lane             ``flow/eco2/round_keep.sv``, mapped on its own against a 300 ps period
                                (``flow/sdc/round_keep.sdc``): 125 cells, of which 10 ``INVx1`` take spare
                                ``INVx2`` gates of the lane
dump register bits              an ``INVx1`` beside each of the 50 dump registers of a lane that the side term
                                reads, so that the register's own net gains one small pin and no long branch
block exponent                  a ``BUFx4`` tap beside each bit of ``exp_p0``, then an ``INVx3`` for each bit
                                in each lane
bit 0                           an ``AND2x2`` beside each ``result[0]`` and ``result[16]``
tie cells                       a ``TIELOx1`` for every 64 input pins of the spares that stay, see below
=============================== ==============================================================================

``flow/eco2/patch.py`` writes these cells and connections, takes the spare inverters of each lane nearest its dump registers, and names the frozen nets by the pins that carry them. ``flow/eco2/place.tcl`` then works on the frozen final database:

#. the fill is taken out, the new cells and nets are made and the spare inverters are taken off their tie net
#. the spares that stay are tied again, by the lane's own tie cell and a new one for every further 64 input pins in the order of their rows. The tie net loses the stubs to the spares that the change takes, and with one tie cell the router's new stubs gave 76 spare inputs of lane 0 up to 412 ps of slew, over the 320 ps limit
#. each new cell starts beside the frozen cell named for it (dump inverters, taps, bit-0 gates) or at the mean place of what it connects, and the side term goes south of y = 73 um. There the frozen wires fill 15 to 35% of the tracks, against 50 to 60% at the ends of the pin channels, where the dump registers and the spares stand
#. the new cells are legalized with every frozen cell LOCKED, the side term padded by 4 sites on each side
#. repair sizes and buffers the new cells on global routes, the frozen cells and nets under dont_touch, with an 80 ps setup margin and no cell made smaller, since the final route among held wires is longer than global routing sees
#. the fill goes back wherever no new cell stands, and the nets whose pins changed are listed. They keep their wires, and the router adds the branch to each new pin

``flow/eco2/route.tcl`` routes in a session of its own, read from the patched DEF. Every net except the listed ones is made special, with its wires and vias as special shapes, so that the router keeps it where it is. A frozen net whose M1 or V1 shapes cover a new cell, or whose M2 shapes cross a new cell's signal pin, would shut the pin in, so it stays free to move with its wires, unless it is a clock net or its path had under 60 ps of setup slack in the frozen partition. A held net that the router's markers still name after six calls is set free for another call of the stage, three at most. ``flow/eco2/splice.py`` then puts the wiring of the routed nets into the patched DEF, whose other nets keep their own text, ``flow/eco2/load.tcl`` reads it back with the supply rules, and the partition's own ``finish.tcl`` fills the rows and writes the final views. ``flow/eco2/count.py`` compares the final DEF with the frozen one.

Only the spare inverters are used. Every spare stands in one cluster a lane at y 77 to 84 um, the densest rows of the partition, and with the spare NAND2 and NOR2 gates as well the router left 95 markers after six calls. The exponent copies drive the whole decode of a lane, which a spare ``INVx2`` was too weak for.

Results of the released ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From eco2-part-1 and its sign-off, eco2-part-signoff-1:

=============================================== ==============================================
Figure                                          Value
=============================================== ==============================================
cells added                                     706
cells removed, resized, moved                   0, 0, 0 of 25,143 frozen cells, fill aside
spare gates                                     40 used (``INVx2``), 320 kept, none removed
frozen nets rerouted                            422 of 25,645: 218 whose pins changed, 204 moved
                                                to make way for new cells' pins, all at y 64 to
                                                88 um
new nets                                        746
SLVT cells                                      0
setup at SS, hold at FF (sign-off)              +15.1 ps, +10.3 ps
static drop, VDD and VSS                        0.354%, 0.397%
=============================================== ==============================================

The final netlist is equivalent to the patched RTL, the abstract is identical to the frozen one, scan shift passes through the eight chains, and flat timing of both levels is met in both modes at SS and FF (``make eco2-flat-timing``). The top, reassembled on this partition by ``make eco2-top``, is signed off with ``signoff/pvpu_top_eco2.toml`` (eco2-top-signoff-1). The clean ``make signoff`` of release 1.0 (release-3) rebuilt the ECO from the checkout to the same DEF, byte for byte, and both configurations passed again under the release bars.

Open items of the released ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``[frozen]`` holds no layers. The new branches and the moved nets use every routing layer, M2 to M5.
* 204 frozen nets moved, all in the rows of the scalers, where new cells' pins lay under their wires.
* Frozen paths through the scalers lost slack, by up to 36 ps on paths that had over 40 ps, through the dump registers' new pins and the coupling of new wires. The partition's worst paths are elsewhere and kept their slack.
* 320 spare gates stay, but all of them stand in the crowded rows where this change could use only the inverters. A later change that needs gates there should expect the same.
* The DRC deck covers only the windows that sign-off draws.

First ECO: the synthesized cones
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This ECO was signed off (eco-part-signoff-1, eco-top-signoff-3) and then replaced by the second one, for the reasons under its open items below.


``flow/eco/cones.py`` compares the flat netlists of the frozen partition and of the patched synthesis. Both are simulated over random patterns, from the registers' outputs and the inputs, which keep their names in both. A register whose next state differs is changed. The patch takes each changed register's fan-in cone from the patched netlist back to nets that the frozen netlist already carries with the same values, and copies only the gates in between. Of equal frozen nets the one driven nearest the changed register is taken, and a frozen gate output that already has more than six loads is not, so that no frozen path is slowed down.

``flow/eco/route.tcl`` then works on the frozen final database:

#. the fill is taken out, and the patch's cells and nets are made and connected
#. the registers' old inputs are swept backwards, gate by gate, while nothing else reads them
#. the spare gates are taken out. They stood in the scalers' clusters, where routing was tightest already, and their inputs shared one tie net a lane. The spare flip-flops stay, since the clock tree and the scan chains pass through them
#. each new cell starts at the mean place of the cells that it connects, and is legalized with 8 sites of padding on each side, every frozen cell LOCKED and PLACED again afterwards
#. repair sizes and buffers the new cells alone on placement estimates, the frozen cells held by dont_touch
#. the incremental global route wires the changed nets, and the fill goes back wherever no new cell stands
#. every signal net is routed again, globally and in detail, on M2 to M5, the clock nets keeping their wires
#. the router is called again while its markers fall, and where they stop falling the marked nets' wires are taken up first

``flow/eco/repair.tcl`` extracts the routed patch and repairs setup once more on those wires, the new cells alone, then legalizes and routes the changes incrementally. ``flow/eco/droute.tcl`` calls the router on that database until no marker stays.

That database still missed setup at SS by 75.1 ps on its extracted wires, on paths from the block exponent register ``exp_p0`` through the shift decode into the scalers' results. ``flow/eco/vt_swap.tcl`` therefore gives every cell on a path with less than 15 ps of setup slack the SLVT flavour of its master, registers and clock cells aside, and repeats this while paths fail. The flavours share one footprint, so no cell moves and no wire changes. A swapped cell on a path with less than 8 ps of hold slack at FF then goes back to its own flavour. The margin is 15 ps because, with a 5 ps margin, the partition alone met setup but the flat timing of both levels missed by 0.8 ps inside a partition, where the top's clock arrives with its own slew. Two rounds swapped 742 cells and 21 went back, so 721 cells (3.5% of the partition's cells, under the 32% cap) are SLVT. The flow's own timing then reads +15.0 ps of setup at SS and +4.1 ps of hold at FF on the same wires. From this stage on the flow also reads the SLVT libraries, LEF and layout, and ``flow/eco/finish.tcl`` fills with SLVT fill as well, since a gap beside an SLVT cell takes fill of its implant.

``flow/eco/finish.tcl`` and the partition's own ``report.tcl``, ``abstract.tcl`` and ``timing_model.tcl`` write the final views, each timing view in a session of its own from the views' constraints without a driving cell. ``flow/eco/check_lef.py`` holds the new abstract to the frozen one: macro, class, size, and every pin's direction, use and shapes.

The antenna step of the partition flow is not repeated, because the kit has no antenna rules.

Results of the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The patch and its cells, from the make run of ``eco-route`` and ``eco-final`` (stages route, repair and droute in ``build/eco``):

=============================================== ==============================================
Figure                                          Value
=============================================== ==============================================
registers with a new next state                 8 (``result[0]`` and ``result[16]`` of 4 lanes)
cells of the patch, from the patched netlist    338, on 324 frozen nets
cells added by both repair rounds               128
cells added, removed, moved, resized            466, 368 (360 spare gates, 8 swept), 0, 0
frozen cells, fill aside                        25,143
fill cells back in their frozen places          25,496 of 26,099
router markers, route stage                     573, 23, 0 over 3 calls
router markers, repair and droute stages        51 to 11 over 6 calls, then 0 after 8 more
synthesized cells of the patched partition      20,551 (3,940 um2), against 20,580 frozen
=============================================== ==============================================

Checks run on the result, each named by its output folder under ``build/eco``:

================================================ ======================================================
Run                                              Result
================================================ ======================================================
model self-test of the patched copy              pass, 151 blocks
``so-bench`` (lock, design, bench)               pass, 12 runs, 16,606 cycles in the workload
``eco-bench-negative``                           frozen scaler fails 8 result words of mixed_scale;
                                                 patched scaler passes
``equiv`` (final netlist against patched RTL)    equivalent
``equiv_synth`` (patched netlist against RTL)    equivalent
``equiv_negative`` (patched netlist, frozen RTL) not equivalent, at the 8 changed registers
``lef_check.txt``                                pass: 576 pins, 2,014 pin shapes, 63.504 x 127.44 um
``eco-lef-negative``                             fails on one moved pin shape, as it must
``so-logic`` (equiv, rtl, frozen)                equiv 6 of 6 and rtl 6 of 6 pass; frozen failed on
                                                 the 8 swept gates, which were then listed
``so-frozen`` (frozen)                           pass, 7 of 7; cells_moved 0, nets_rerouted 15,837
``so-layout`` (routing, placement, grid, macros) pass; cell area 3,420.1 um2, wire 138,090 um
``so-timing`` (slack, electrical, clocks)        electrical and clocks pass; slack fails: func SS
                                                 setup -58.4 ps, 92 of 6,686 endpoints, -1.937 ns in
                                                 all; hold +10.8 ps
================================================ ======================================================

The flow's own report of the final database (``timing_func.txt``) gives func SS setup -75.5 ps, TNS -3,425 ps, and FF hold +8.2 ps. The route stage alone, before the second repair round, gave -35.0 ps at SS on its extracted wires.

After the SLVT swap
~~~~~~~~~~~~~~~~~~~

The tables above describe the database before the SLVT swap (eco-part-1). After it (eco-part-2), the ECO's whole sign-off passes (eco-part-signoff-1): setup +15.5 ps at SS, hold +5.4 ps at FF, no frozen cell moved, 466 cells added, 368 removed and 650 resized, 721 of them SLVT (3.04% of the logic cells). The final netlist is equivalent to the patched RTL, the abstract is identical to the frozen one, and flat timing of both levels with the ECO partition is met in both modes at SS and FF (``make eco-flat-timing``). The top, reassembled on the ECO partition by ``make eco-top``, passes ``signoff/pvpu_top_eco.toml`` in eco-top-signoff-3. The top's layout is byte for byte the signed-off one, so that configuration has no ``[frozen]`` table, which sign-off refuses for a start that is the final layout itself.

Open items of the first ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed nets could not be routed among the frozen wires at the south ends of the pin channels, where the frozen layout was 116% full at global route already. Every signal net was therefore routed again, so the frozen wires are not kept, and the [frozen] table keeps no layers.

The spare gates are gone. A later change must place new cells, as this one did.

Symmetric saturation of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scaler writes a result of -32768 as -32767, in I and Q of every enabled lane, so that a consumer can negate or conjugate any result without overflow. The change is made on the partition of release 1.0, rounding ECO included, whose database stays as it was signed off.

Saturation rule
~~~~~~~~~~~~~~~

Rounding half to even (see "Rounding rule" above) and the saturation of 32768 to 32767 are kept, so

.. math::

   y = \max\left(-32767,\ \mathrm{sat}_{16}\left(\mathrm{rne}\left(\frac{acc \cdot 2^{e}}{2^{24}}\right)\right)\right)

SUM results are unscaled and do not change, and a disabled lane still writes zero.

=========================== ============ ============
``acc * 2^e / 2^24``        Release 1.0  Release 1.1
=========================== ============ ============
32767.5                     32767        32767
32767                       32767        32767
-32766.5                    -32766       -32766
-32767                      -32767       -32767
-32767.25                   -32767       -32767
-32767.5                    -32768       -32767
-32768                      -32768       -32767
=========================== ============ ============

A result of -32768 comes from a normalised value ``acc * 2^e`` from -2^39 to -2^39 + 2^23. It needs the lane's own count of redundant sign bits to equal the block exponent, so the lane either sets the exponent or ties with the lane that does. One tap of 1024 on a sample of -32768, for example, gives -2^25, a block exponent of 14 and the normalised value -2^39. Only bit 0 of a result can change, and only where bits 15:1 of the result read 100 0000 0000 0000.

Place of the detection
~~~~~~~~~~~~~~~~~~~~~~

The output register ``result`` of each scaler keeps its name and the rule of release 1.0. A new output of ``pvpu_scaler``, ``writeback``, carries the register to the register-file write data, with bit 0 of each half set where bits 15:1 of that half read 100 0000 0000 0000. No flip-flop is added or takes a new next state, and the result slot is still written at H + 16 (specification, loop timing).

The detection sits behind the register because that is where the slack is. The paths from ``result`` to the write-data pins of the register-file macros have 392.6 to 429.0 ps of setup slack at SS in the final layout of release 1.0 (eco3-part-1, timed again by ``make eco3-paths``, a target added at commit 79bff5b after the release). The path into the D pin of bit 0, which already carries the gate of the rounding ECO, has +6.3 ps in the flow's timing of the partition and in flat timing of both levels, at lane 1's ``result[16]`` (eco2-part-1, release-3).

Saturation patch
~~~~~~~~~~~~~~~~

``eco/symmetric_saturation.patch`` is applied after ``eco/round_half_even.patch`` to the same copy of the frozen sources, in ``build/eco3/src``, with ``patch -p1`` and no fuzz. make stops if a hunk of either patch needs an offset or fails. The patch changes:

* ``rtl/pvpu_scaler.sv``: the output port ``result`` becomes ``writeback``, the register ``result`` stays inside the scaler, and the function ``symmetric`` sets bit 0 of each half
* ``rtl/pvpu_lane.sv``: the lane's ``result`` output takes the scaler's ``writeback``
* ``model/pvpu_model.py``: ``saturate`` clamps to 32767 and -32767. The self-test expects -32767 for -2^39, for -2^25 at exponent 14, for -1 at exponent 39, for the negative half at the limit and for negative overflow, 32767 for positive overflow, and -32766 for a value of -32766. A block of one tap of 1024 on -32768 in every lane must give the exponent 14, results of -32767 and unchanged sums of -2^29.
* ``model/gen_cases.py``: the mixed-scale case gets the coefficient 1024 + 1j and four operations, and three existing blocks expect -32767 where they expected -32768 (below)

Test cases and bench
~~~~~~~~~~~~~~~~~~~~

The blocks below belong to the mixed-scale case (``mixed_scale``), except tag 0x89 of the lane-mask case (``lane_mask``).

===== ======================================== ==========================================================
Tag   Operation                                Check
===== ======================================== ==========================================================
0x33  FIR, one tap of 1024 on 16 lanes         -32768 in I, in Q and in both, in every partition, is
                                               written as -32767. Lanes at 32767 and -32767 tie for the
                                               exponent 14 and keep their values
0x34  SUM of the same samples                  the I and Q sums are 1024 times those of the samples
0x35  FIR, one tap of 1024 + 1j                the imaginary part of the tap adds a little of the other
                                               half. Values from -32768 to -32767.5 give -32767 in place
                                               of -32768, and values just above -32767.5 give -32767 in
                                               both releases. Lanes at 32767 and at 32767.5 or more tie
                                               for the exponent 14 and give 32767
0x36  FIR, one tap of 1024 at scale 15, lane   enabled lanes hold -1 or 0, so the exponent is 39 and -1
      mask 0x6DB6                              is written as -32767. Disabled lanes hold -32768 and write
                                               zero
0x19  FIR, one tap of 1025 on 1023 and -1023   -(2^39 - 2^19) rounds to -32768 and is written as -32767,
                                               and 2^39 - 2^19 saturates to 32767 as before
0x31  FIR, one tap of 3 on 21845 and -21845    -32767.5 rounds to -32768 and is written as -32767
0x89  FIR giving -1 in I, lanes 4 to 11        -1 at exponent 39 is written as -32767
===== ======================================== ==========================================================

The bench compares every result word with the one that the model expects. ``make eco3-bench-negative`` runs the mixed-scale case of release 1.1 on four designs:

=============================================================== ======
Design                                                          Must
=============================================================== ======
release 1.0 RTL, the rounding patch alone (``build/eco/src``)   fail
release 1.1 RTL (``build/eco3/src``)                            pass
final partition netlist of release 1.0 (``build/eco2/final``)   fail
final partition netlist of release 1.1 (``build/eco3/final``)   pass
=============================================================== ======

A failing run counts only if every 16-bit result that differs reads 8000 where 8001 is expected and the bench reports no other fault. The netlists are simulated at gate level inside the top's RTL, with the PDK's cell models. The PDK models only its RVT cells, and every flavour of a cell has the same function, so each netlist is simulated as a copy with its LVT and SLVT cells renamed to RVT. The target reads both netlists and never builds them, so it fails when one is missing. ``ECO3_BENCH_NETLIST`` can name another netlist of release 1.1.

The sign-off command's bench, coverage and mutant checks pass on the patched design (eco3-part-signoff-1):

=================== ==========
Check               Result
=================== ==========
bench               pass
line coverage       99.51%
branch coverage     98.18%
mutants caught      30 of 30
=================== ==========

Make targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of the saturation ECO are in ``flow/eco3.mk``, ``flow/eco3_bench.mk`` and ``flow/eco3_layout.mk`` at commit 0390b68. ``eco3-paths`` was added at commit 79bff5b, which builds the same layouts.

========================= =================================================================================
Target                    Result in ``build/eco3``
========================= =================================================================================
``eco3-src``              the frozen ``rtl``, ``model`` and ``tb``, copied and patched by both patches in turn
``eco3-cases``            the copy's test cases, after the model's self-test
``eco3-synth``            the patched partition, synthesized by the partition's own script and settings,
                          which the sign-off configuration reads as its synthesized netlist
``eco3-bench-negative``   the four bench runs above, with their logs in ``negative``
``eco3-route``            the spares' connections on release 1.0's database, routed and spliced
``eco3-final``            database, DEF, netlist, SPEF, GDS, LEF, Liberty of each corner, timing, the LEF
                          check and the count of cells, spares, wires and layers against release 1.0
``eco3-equiv``            the final netlist proved equal to the RTL of both patches
``eco3``                  all of the above but ``eco3-bench-negative``
``eco3-paths``            setup slack from the result registers and through the new bit 0, on both releases
``eco3-top``              the top reassembled on this partition, its own layout unchanged
                          (``build/eco3_top``)
``eco3-flat-timing``      timing of both levels flat, in both modes at SS and FF
``eco3-checks``           scan shift through the partition's eight chains, and its cells by Vt flavour
========================= =================================================================================

``eco3-bench-negative`` builds the test cases and the release 1.0 copy (``eco-src``) when they are out of date, but reads both final netlists as they stand.

Layout
~~~~~~

The change is made in metal only on the final partition of release 1.0 (``build/eco2/final``). It takes spare gates that the partition already holds, each untied and connected by wiring alone, and no cell is added, removed, resized or moved, fill included. Each result half takes 14 spares in four levels, fed by the QN outputs of its result registers, which are ``~result``:

================ ======================================================================= =========
Level            Gates                                                                   Spares
================ ======================================================================= =========
1                NAND2 of the QN nets of two of bits 14 to 1, low where both bits are 0  7
2                NOR2 of two level-1 outputs, or of one and the QN net of bit 15         4
3                NAND2 of two level-2 outputs                                            2
4                OAI21 of both level-3 outputs and the QN net of bit 0, which drives the 1
                 write-data select in place of bit 0's inverter
================ ======================================================================= =========

A spare OAI21 with both OR inputs on one net serves as a NAND2. The inverter that drove the select from bit 0 keeps its input and drives nothing. The spares that stay keep their tie nets, which lose the pins of the spares taken and are routed again.

Each new wire from the result registers leaves the register file's pin channel through its mouth at y = 84.24 um, where the wiring of release 1.0 already crosses on 296 of 417 M3 tracks and 219 of 313 M5 tracks (lanes 0 and 1). The change adds 68 crossings to each mouth. With every other wire held in place the router found more nets than tracks there, so every signal net keeps its wires but may make way. Only the clock nets, and the nets that have no wire and gain no pin, are held. The two lanes of a channel share the spares of both their blocks. Each gate takes the spare of the lowest cost, which is the distance from the gate's inputs, 10 times the distance outside the channel's middle (1.5 um in from either macro), 6 um for an OAI21 in place of a NAND2, and, for the first gate of each pair of registers alone, 4 um for each spare taken already within 1.5 um. The later gates thus stand beside their inputs, since the path to the write data runs through them in series. ``flow/eco3/patch.py`` picks the spares and writes the connections, ``flow/eco3/patch.tcl`` makes them on the released database, ``flow/eco3/route.tcl`` routes in a session of its own from the DEF, and ``flow/eco3/splice.py`` puts the routed nets back into the patched DEF. The attempts that led there are recorded in eco3-part-1.

================================================ ===========================================================
Figure (eco3-part-1)                             Value
================================================ ===========================================================
cells added, removed, resized, moved             none, fill included
spare gates taken                                112: 44 ``NAND2x1``, 32 ``NOR2x1``, 36 ``OAI21x1``
spare gates kept                                 208, and the 60 spare flip-flops
new nets                                         112
released nets rerouted                           1,886: 148 whose pins changed, 1,738 moved to make way
layers with changed wiring                       M2 to M5 and V1 to V4
layers held (``[frozen] layers``)                M6 to M9, Pad and V5 to V9
setup at SS, hold at FF (flow)                   +3.3 ps, +6.9 ps
setup slack through the new gates (flow)         +32.7 to +226.1 ps (``make eco3-paths``, 79bff5b)
================================================ ===========================================================

Of the 1,738 nets that make way, 1,631 lie wholly between y = 55 and 110 um, at the scalers and the mouths. M1 carries no changed wire, but the sign-off command counts the V1 vias of the new branches on M1, so M1 is not held.

``runs/pvpu_part_eco3.png`` shows the scalers' end of the partition, with the new nets in red, the released nets that gained or lost pins in orange, the spares taken in blue and the result registers in green.
