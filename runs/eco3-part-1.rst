eco3-part-1: symmetric saturation in metal only, on release 1.0's partition
===========================================================================

Release 1.1 writes a result of -32768 as -32767. The change sets bit 0 of each result half behind the scaler's output register, where bits 15:1 read 100 0000 0000 0000, on the way to the register-file write data. That path had 392.6 to 429.0 ps of setup slack at SS in the released layout, on the flow's extraction (``make eco3-paths``), against +6.3 ps on the path into lane 1's ``result[16]`` D pin. The layout is release 1.0's partition (``build/eco2/final``), and the change takes only spare gates that it already holds, untied and connected by wiring. No cell is added, removed, resized or moved, fill included (``make eco3``, ``flow/eco3_layout.mk``).

Each of the 8 result halves takes 14 spare gates in four levels from the registers' QN outputs:

================ ======================================================================= =========
Level            Gates                                                                   Spares
================ ======================================================================= =========
1                NAND2 of two QN nets of bits 14 to 1: both bits are 0                   7
2                NOR2 of two level-1 outputs, or of one and QN of bit 15: four bits      4
3                NAND2 of two level-2 outputs                                            2
4                OAI21 of the two level-3 outputs and QN of bit 0, which drives the      1
                 write-data select in place of bit 0's inverter
================ ======================================================================= =========

28 spare OAI21 with both OR inputs on one net serve as NAND2, where one stood more than 6 um nearer than a free NAND2, and the two lanes of a channel share the spares of both their blocks. The inverter that drove the select from bit 0 keeps its input and drives nothing. ``flow/eco3/patch.py`` picks the spares, ``flow/eco3/patch.tcl`` makes the connections on the released database, ``flow/eco3/route.tcl`` routes in a session of its own from the DEF, and ``flow/eco3/splice.py`` puts the routed nets back into the patched DEF.

What limits the change
----------------------

Every new wire from the result registers leaves the register file's pin channel through its mouth at y = 84.24 um, between the two macros' inner edges. The released wiring already crosses the mouths on most vertical tracks, and the change adds 68 crossings to each (32 register outputs and 2 returns a lane):

================================ ============== ============== =================
Mouth at y = 84.24 um            M3 crossings   M5 crossings   Added by the change
================================ ============== ============== =================
lanes 0 and 1, x 8.36 to 23.39   296 of 417     219 of 313     68
lanes 2 and 3, x 40.11 to 55.14  241 of 417     196 of 313     68
================================ ============== ============== =================

The M5 straps take 8 of every 43 M5 tracks there as well. A global route of every net from scratch reads the released partition's tightest gcells at 118% of what detailed routing fills (4.1% of the die above 100%), and the patched one at 121% (5.8%).

Attempts
--------

All figures are the flow's, at SS in ``func``, and each attempt started from the released database.

=== ================================================================ =====================================================
#   Change                                                           Result
=== ================================================================ =====================================================
1   nearest spares, every other net held as special wires, the nets  3,640 markers, and the router stopped after its first
    over taken spares free                                           round, with more nets than tracks at the spares' top
                                                                     rows
2   spares kept 3 um from those taken already; held nets that        3,166 markers after three sessions
    markers name set free
3   tie nets and the inverters' outputs, which lose pins, routed     3,295 markers
    anew
4   spares under the middle of the pin channel preferred             3,296 markers, at the macros' corners by the mouths
5   frozen nets in windows round both channels free, clocks and      1,274 markers after three sessions
    paths under 60 ps held
6   as 5, the critical paths' nets free too                          332 markers, at the mouths' corners
7   every signal net free to make way, clocks held                   0 markers after five calls, but -72.7 ps on lane 1's
                                                                     I half: the later gates had been spread apart like
                                                                     the first, and their wires reached 11 fF
8   as 7, the nets across the mouths routed anew from global routes  global route 117% at the tightest gcell, 759 markers
9   as 7, the spares of two lanes shared, AOI21 as NOR2              1,353 markers after six calls
10  as 7, the nets at the macros' corners held                       over 4,000 markers at the start, stopped
11  only the first level spread, the later levels beside their       96 markers after the first call and 14 during the
    inputs                                                           second, stopped once attempt 12 had closed
12  as 11, spread over 1.5 um, spares outside the channel's middle   0 markers after two calls, +3.3 ps and hold +6.9 ps,
    paying 10 times their distance                                   and the new paths +32.7 ps at the least
=== ================================================================ =====================================================

Attempt 12 is the released one (``flow/eco3/patch.py`` defaults). ``make eco3`` repeats it exactly on 4 threads.

Result
------

====================================================== ============================== ==============================
Figure                                                 eco2-part-1 (release 1.0)      eco3-part-1 (release 1.1)
====================================================== ============================== ==============================
cells added, removed, resized, moved                   706, 0, 0, 0                   0, 0, 0, 0, fill included
spare gates used by the change                         40 ``INVx2``                   112: 44 ``NAND2x1``, 32
                                                                                      ``NOR2x1``, 36 ``OAI21x1``
spare gates kept, tied                                 320                            208: 60 ``AOI21x1``, 20
                                                                                      ``INVx2``, 16 ``NAND2x1``, 28
                                                                                      ``NOR2x1``, 24 ``OAI21x1``, 60
                                                                                      ``XOR2x1``
spare flip-flops kept                                  60                             60
new nets                                               746                            112
frozen nets rerouted, pins changed                     218                            148 (128 register outputs, 8
                                                                                      inverter outputs, 12 tie nets)
frozen nets rerouted to make way                       204                            1,738
layers with changed signal wiring                      M2 to M5, V1 to V4             M2 to M5, V1 to V4
layers held by ``[frozen] layers``                     none                           M6 to M9, Pad, V5 to V9
setup at SS, flow                                      +6.3 ps                        +3.3 ps
hold at FF, flow                                       +7.0 ps                        +6.9 ps
setup at SS, hold at FF, sign-off                      +15.1 ps, +10.3 ps             +14.5 ps, +10.0 ps
static drop, VDD and VSS, sign-off                     0.354%, 0.397%                 0.354%, 0.397%
setup slack from the result registers, flow            392.6 to 429.0 ps              32.7 to 226.1 ps, through the
                                                                                      new gates (lane 3, Q half, the
                                                                                      least)
flat timing, worst edge-triggered setup at SS          +6.3 ps                        +3.3 ps
flat timing, hold at FF                                +5.2 ps                        +5.2 ps
====================================================== ============================== ==============================

Of the 1,738 frozen nets that make way, 1,631 lie wholly between y = 55 and 110 um, at the scalers and the mouths, 1,050 of them on the side of lanes 0 and 1. They were moved because held in place they left the router with no tracks at the mouths (attempts 1 to 6). M1 carries no changed wire, but sign-off counts the V1 vias of the new branches on it, so M1 is not held. The worst flat endpoint is now ``u_part1/u_adder_tree.pair_q[0][14]``, whose nets share the rows at the scalers with the moved ones.

The sign-off figures are from eco2-part-signoff-1 and eco3-part-signoff-1, and the slack from the result registers from ``make eco3-paths`` (``flow/eco3/paths.tcl``), which times both layouts on the flow's extraction. Sign-off reads +82.3 ps for lane 3's Q half. The other checks of the final layout are the LEF check (outline and 576 pins identical), equivalence of the final netlist with the RTL of both patches, scan shift through the 8 chains (3,079 flip-flops), ``make eco3-bench-negative`` on the final netlist, SLVT share 0% and utilization 57.6%, as before.
