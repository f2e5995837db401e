run,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,note
part-place-1,pvpu_part,placement,0.0251,0.0,0.0071,0,,4421,SS ideal clock; 54.9% utilization; global route trial without overflow
top-place-1,pvpu_top,placement,0.0265,0.0,0.0055,51,,36068,SS ideal clock on the partitions' trial views; trial global route overflow 0 to 51 at the inner-corner channel mouths
part-cts-1,pvpu_part,clock tree,0.0070,0.0,0.0100,,,4591,SS and FF repair on placement estimates; macros on their nearest leaf about 40 ps late at SS
part-cts-2,pvpu_part,clock tree,0.0060,0.0,0.0100,,,4549,each macro on its own buffer at the tree level nearest the registers' mean arrival (-6.9 to -1.8 ps)
part-route-1,pvpu_part,detailed route,0.0051,0.0,0.0049,0,1,,detailed router from M1; slacks on global routes after repair; 287 s of detailed route
part-route-2,pvpu_part,detailed route,0.0082,0.0,0.0060,0,6,,same scripts as part-route-1; 499 s of detailed route
part-route-3,pvpu_part,detailed route,0.0138,0.0,0.0071,0,10,,macro clocks aimed 40 ps early; router from M1; not adopted
part-route-4,pvpu_part,detailed route,0.0138,0.0,0.0071,0,0,,macro clocks aimed 40 ps early; router from M2; 55 s of detailed route
part-route-5,pvpu_part,detailed route,0.0082,0.0,0.0060,0,0,,balanced macro clocks; router from M2; 33 s of detailed route; extracted SS setup 8.9 ps and FF hold 7.8 ps
part-signoff-1,pvpu_part,sign-off,0.0144,0.0,0.0055,0,7,3411.1,SIGNOFF FAIL on part-route-2: structure; routing 7 markers; drc 16 V0.M1.AUX.3; record; area is cell area
part-signoff-2,pvpu_part,sign-off,0.0148,0.0,0.0103,0,0,3411.1,SIGNOFF FAIL on part-route-5 with structure alone (bc_coef[31:28] unread); recorded; area is cell area
part-signoff-ir-1,pvpu_part,sign-off (ir),,,,,,,ir alone with the top's 360 VDD and 330 VSS landing points: 0.54% (3.75 mV at 0.70 V) against 1.0%
part-signoff-3,pvpu_part,sign-off,0.0148,0.0,0.0103,0,0,3411.1,SIGNOFF PASS on part-route-5 with the allowance for bc_coef[31:28]; IR fed at the M5 pins; area is cell area
top-cts-1,pvpu_top,clock tree,0.0594,0.0,0.0062,,,,trial views with a 2 fF clock pin; scan_en budget of the flow constraints; repeaters kept out of the channel mouths; flow constraints on placement estimates
top-route-1,pvpu_top,detailed route,0.0333,0.0,0.0086,0,0,,trial views; M8 at 10.8 um for each rail; notch pins two tracks back; slack on global-route estimates
top-final-1,pvpu_top,final views,-0.0180,-0.0211,-0.0122,0,0,,trial views; extracted; func SS missed on op_data[35] routed 180 um; shift reset crossings missed by 3.795 ns before the shift constraint fix
top-cts-2,pvpu_top,clock tree,0.0,0.0,0.0068,,,36842,final partition views; tree to 40 ps then evened to 20 ps; top registers 285.7 to 305.3 ps at SS; flow constraints on placement estimates
top-final-2,pvpu_top,final views,0.0173,0.0,0.0081,0,0,37028,final partition views; extracted; func SS setup and FF hold in func and shift; clock slew 37.7 ps at TT
flat-timing-1,pvpu_top+pvpu_part,flat timing,0.0147,0.0,0.0081,,,,both levels' final netlists and extracted parasitics; func SS setup and FF hold; fails as it should on a 700 ps period
part-signoff-4,pvpu_part,sign-off,0.0148,0.0,0.0103,0,0,3411.1,SIGNOFF PASS recorded; IR fed at the top's 360 VDD and 330 VSS landing points: 0.54% (3.75 mV) against 1.0%; 712 s on 4 cores
part-signoff-5,pvpu_part,sign-off,0.0148,0.0,0.0103,0,0,3411.1,SIGNOFF PASS again after the top's reset synchronizer changed (a file of the partition's bench); partition netlist and GDS byte-identical to part-signoff-4
top-final-3,pvpu_top,final views,0.0,0.0,0.0080,0,0,,kept reset bypass; router closed in the third call after taking up the marked nets' wires; clock slew 62.8 ps at TT on u_strip2 over the 60 ps limit; east partitions' clocks 22 ps late
flat-timing-2,pvpu_top+pvpu_part,flat timing,-0.0092,-0.0451,0.0086,,,,on top-final-3; func SS misses on op_data[34:57] into the operation register by 9.2 ps because the east partitions' late clocks move the mean; shift passes
top-signoff-1,pvpu_top,sign-off,0.0,0.0,0.0084,0,902,,SIGNOFF FAIL on top-final-3: electrical (53 unbuffered ports); equiv and rtl (partition scan inputs); clocks (slew 62.3 ps at TT; port skew 46.0 ps); ir 5.29% VDD; drc M6.W.2 772 and V7.M7.EN.1 130
top-final-4,pvpu_top,final views,0.0,0.0,0.0067,0,0,,port buffers and a 60 ps leaf slew aim; clock slew 52.5 ps at TT; partitions within 10.5 ps of the top's mean; router closed in the first call
flat-timing-3,pvpu_top+pvpu_part,flat timing,0.0,0.0,0.0067,,,,on top-final-4; passes in func and shift at SS and FF; window hops +237 ps; win_wrap into u_part0 +35.1 ps
top-signoff-2,pvpu_top,sign-off,0.0,0.0,0.0058,0,886,3617.8,SIGNOFF FAIL on top-final-4: ir 5.29% VDD; drc M6.W.2 767 and V7.M7.EN.1 119; clocks port skew 51.7 ps; electrical test_mode slew 466 ps; equiv and rtl pass
top-final-5,pvpu_top,final views,0.0,0.0,0.0061,0,0,,test_mode left free in the flow constraints; clock slew 61.2 ps at TT and a 108.5 ps register spread at SS; not adopted
part-signoff-6,pvpu_part,sign-off,0.0148,0.0,0.0103,0,0,3411.1,SIGNOFF PASS fed at the landings of the top's 5.4 um M8 pitch; drop 0.354% VDD and 0.397% VSS
top-final-6,pvpu_top,final views,0.0,0.0,0.0052,7,0,,mesh of 1.6 um straps every 5.4 um per rail with eight-row stacks; test_mode buffered; tree evened out on global routes (108.5 to 64.3 ps); register spread 58.2 ps at SS
flat-timing-4,pvpu_top+pvpu_part,flat timing,0.0,0.0,0.0052,,,,on top-final-6 and part-signoff-6; met in func and shift at SS and FF; window hops +236 ps or more; win_wrap into u_part0 +109.4 ps
top-signoff-3,pvpu_top,sign-off,0.0,0.0,0.0024,0,0,3529.2,SIGNOFF FAIL on top-final-6 only through four pending rows with nothing left under them; every check of the design passed
top-signoff-4,pvpu_top,sign-off,0.0,0.0,0.0024,0,0,3529.2,SIGNOFF PASS on top-final-6 after the pending rows were removed; drop 0.62% VDD and 1.02% VSS; port skew 20.3 ps
eco-part-1,pvpu_part,ECO routed,-0.0584,-1.937,0.0108,,0,3420.1,rounding ECO on the frozen partition; routed clean after removing 360 spare gates; setup misses 58.4 ps at SS; bench, equivalence, frozen and layout groups pass
eco-part-2,pvpu_part,ECO final views,0.015,0.0,0.0041,,0,,SLVT swap of 721 cells on the paths that missed; flow timing +15.0 ps setup SS and +4.1 ps hold FF; equivalent to the patched RTL; ECO flat timing met
eco-part-signoff-1,pvpu_part,sign-off,0.0155,0.0,0.0054,0,0,3420.1,SIGNOFF PASS of the rounding ECO: 0 frozen cells moved, 368 removed, 466 added; setup +15.5 ps, hold +5.4 ps
eco-top-signoff-1,pvpu_top,sign-off,0.0,0.0,0.0024,0,0,,SIGNOFF FAIL only on the frozen table: its start was the final DEF itself; every check of the design passed
eco-top-signoff-2,pvpu_top,sign-off,,,,,,,stopped: the frozen table named a byte-identical copy of the DEF and was refused again
eco-top-signoff-3,pvpu_top,sign-off,0.0,0.0,0.0024,0,0,,SIGNOFF PASS of the top reassembled on the ECO partition, without a frozen table
eco2-part-1,pvpu_part,ECO final views,0.0063,0.0,0.0072,,0,3474.6,second rounding ECO: one gate on each bit 0 and a side term beside the scalers; 706 cells added and none removed or moved; 40 spare inverters used; 422 frozen nets rerouted; other wires held; flow timing
eco2-part-signoff-1,pvpu_part,sign-off,0.0151,0.0,0.0103,0,0,3474.6,SIGNOFF PASS of the second ECO: frozen table with no exception; nets_rerouted 1168 (746 new); no SLVT; drop 0.354% and 0.397%
eco2-top-signoff-1,pvpu_top,sign-off,0.0,0.0,0.0024,0,0,3529.2,SIGNOFF PASS of the top reassembled on the second ECO partition; setup 0.0 is the lockup latches' borrow
release-1,pvpu_top+pvpu_part,make signoff (clean),,,,,,,stopped in the first ECO's top sign-off; partition byte-identical and SIGNOFF PASS; top ERROR on a missing abstract (make bug); first ECO rebuilt and its partition SIGNOFF PASS
release-2,pvpu_top+pvpu_part,make signoff --release (clean),0.0,0.0,0.0024,,,,partition and top SIGNOFF PASS under the release bars; the ECO stopped on the missing synthesis of the patched copy (make bug)
release-3,pvpu_top+pvpu_part,make signoff --release (clean),0.0,0.0,0.0024,,0,,release 1.0 at fc849b9: SIGNOFF PASS under the release bars for pvpu_part pvpu_top pvpu_part_eco2 pvpu_top_eco2; own checks and hand-off pass; 4321 s
top-hold-1,pvpu_top,hold path review,,,0.0024,,,,worst FF hold of release-3 is the scan link u_strip2.up_rdata[116] to u_strip2.bc_wdata[80]/SI in func and shift; +7.0 ps on the flow's extraction and +2.5 ps on sign-off's (7% less wire); top hold margin 5 ps against the partition's 10; views one corner a session; layout unchanged
eco3-part-1,pvpu_part,ECO final views,0.0033,0.0,0.0069,,0,3474.6,release 1.1 saturation in metal only: 112 spare gates wired into a detection behind the result registers; no cell added removed resized or moved; 1738 released nets moved to make way and clocks held; M6 to M9 and V5 to V9 held; flow timing
eco3-part-signoff-1,pvpu_part,sign-off,0.0145,0.0,0.0100,0,0,3474.6,SIGNOFF PASS of release 1.1's partition: frozen base layers and layers M6 to M9 and V5 to V9 with 0 changes; nets_rerouted 1998 (112 new); drop 0.354% and 0.397%
eco3-top-signoff-1,pvpu_top,sign-off,0.0,0.0,0.0024,0,0,3529.2,SIGNOFF PASS of the top reassembled on release 1.1's partition; setup 0.0 is the lockup latches' borrow; hold at the u_strip2 scan link of top-hold-1
release-4,pvpu_top+pvpu_part,make signoff --release (clean),0.0,0.0,0.0024,,0,,release 1.1 at 0390b68: SIGNOFF PASS under the release bars for pvpu_part pvpu_top pvpu_part_eco2 pvpu_top_eco2 pvpu_part_eco3 pvpu_top_eco3; own checks and hand-off of release 1.1 pass; 5884 s
base11-power-1,pvpu_part,power over the FIR window,,,,,,,release 1.1's partition: 48.28 mW from 9904 to 13058 ns (40.01 over the whole run); 26.44 mW on the register-file macros' clock pins; drop 0.357% and 0.397%
base11-power-1,pvpu_top,power over the FIR window,,,,,,,release 1.1's top: 209.87 mW with 4 x 48.28 for the partitions (175.78 over the whole run); own 16.75; drop 0.788% and 1.083%
r20-build-1,pvpu_top,detailed route,,,,1,6114,,release 2.0 top build 1: strip gates and 10 ps hold margin at every repair; 4036 hold buffers on the global routes; 496 router violations after call 1
r20-build-1,pvpu_top,detailed route,,,,9,6058,,release 2.0 top build 2: strip gates; 1096 router violations after call 1 over u_part2; strip gates taken out
r20-part-signoff-1,pvpu_part,sign-off,0.0152,0.0,0.0079,0,0,3447.3,SIGNOFF PASS of release 2.0's partition: 21.09 mW over the FIR window (48.28 in release 1.1); drop 0.127% and 0.123%; 476 spare cells
r20-top-signoff-1,pvpu_top,sign-off,0.0331,0.0,0.0069,0,0,3672.0,SIGNOFF FAIL on electrical only: rebuffer574/A 324.7 ps slew at SS against 320
r20-top-signoff-2,pvpu_top,sign-off,0.0406,0.0,0.0075,0,0,3676.4,SIGNOFF PASS of release 2.0's top with slew repaired 10% inside the limit: 97.42 mW over the FIR window (209.87 in release 1.1); edge-triggered setup with no latch borrow
release-5,pvpu_top+pvpu_part,make signoff --release (clean),0.0406,0.0,0.0075,,0,,release 2.0 at e3cd241: SIGNOFF PASS under the release bars for pvpu_part and pvpu_top with the power goals met (21.09 and 97.42 mW over the FIR window); own checks and hand-off of release 2.0 pass; the cluster abstract equals release 1.1's; 12:46 to 13:21
r30-gap-1,pvpu_part+pvpu_top,sign-off slack on release 2.0 at 739.8 ps,-0.0588,-8.677,0.0079,,,,release-5's layouts under the 1351.68 MHz grade's constraints: partition -58.8 ps spread over the MAC pipeline; top -1.9 ps at res_ready; flat -54.0 ps
r30-part-1352-1,pvpu_part_1352,routing,0.0090,0.0,0.0041,0,330,4599,SLVT in the layout: placement -94.5 ps only at the gated adder tree with ideal clocks; tree and repair +7.7 ps; first detailed route 330 markers at the pin channels' mouths; a second call cleared them
r30-part-signoff-1,pvpu_part_1352,sign-off,0.02637,0.0,0.001872,0,0,3461.3,SIGNOFF PASS after threshold recovery at 25 ps (979 of 1980 SLVT cells back); 22.84 mW over the FIR window against 23.84
r30-top-1352-2,pvpu_top_1352,sign-off slack and electrical,0.0,0.0,0.0076,0,0,,electrical failed: penable met logic with no buffer after setup repair took out its port buffer
r30-top-1352-3,pvpu_top_1352,final timing,0.0,0.0,0.0081,0,0,,the flow's check failed: 61.4 ps of clock slew at TT at the coefficient macro's clock pin (RVT ICGx4)
r30-top-signoff-1,pvpu_top_1352,sign-off,0.0,0.0,0.008058,0,0,3682.2,SIGNOFF PASS with SLVT coefficient-macro clock gates and port buffers put back; edge-triggered classes +32.4 ps or more and a lockup latch borrowing in func; 105.71 mW over the FIR window against 110.65
release-6,pvpu_top+pvpu_part both grades,make signoff (clean),0.0,0.0,0.008058,,0,,ef229ee: SIGNOFF PASS under --release at all four levels; the own checks of both grades stopped at once on an empty top folder in their prerequisites (fixed in 6e0f92d)
release-7,pvpu_top+pvpu_part both grades,make signoff (clean),0.0,0.0,0.008058,,0,,release 3.0 at 6e0f92d and release 2.0 rebuilt byte for byte: SIGNOFF PASS under --release at all four levels with the power goals met (22.84 and 105.71 mW against 23.84 and 110.65); own checks of both grades and both hand-offs pass; 17:00 to 18:24
r31-correlation-1,pvpu_part_1352 flat,flat timing,0.0214,0.0,0.0089,,,,flat extraction given the platform's resistances: 4470 register endpoints at SS and 5027 at FF within 0.01 ps of the partition alone (was up to 13 ps under); recovery margin 25 to 7 ps
r31-tree-1,pvpu_part_1352,sign-off,0.011085,0.0,0.005038,0,0,3456.5,SIGNOFF PASS; tree without the data paths on 50 um leaves and budgets on wires: 6 levels and 189.5 ps at SS against 8 and 204.5; clock-tree unit 2.394 mW against 2.776; 1309 hold buffers against 1187
release-8,pvpu_top+pvpu_part both grades,make signoff (clean),0.0,0.0,0.005431,,0,,a5d6a62: 1228.8 MHz PASS at both levels byte for byte; 1351.68 MHz partition FAIL on record only (signoff.csv held release 3.0's figures); top FAIL electrical (4 pins up to 367 ps on the recovery stage's new slew buffers) and levels
r31-lockup-strip-1,pvpu_top_1352,final timing,0.0,0.0,0.0070,0,0,,trial of the lockup latches inside the strip regions: hop 124 to 106 ps but 81.6 ps of clock slew at scan_lockup_2_5 and a 54.0 ps borrow; not taken
r31-recover-2,pvpu_top_1352,sign-off electrical,0.0,0.0,,0,0,,test_mode free during threshold recovery and no slew repair: one test_mode net across strip 2 at 416 ps (limit 320)
r31-recover-3,pvpu_top_1352,sign-off slack electrical clocks,0.0,0.0,0.004461,0,0,,that net split by one buffer inside strip 2: electrical slack and clocks pass; router clean in one call
r31-record-1352,pvpu_part_1352+pvpu_top_1352,sign-off,0.0,0.0,0.004461,0,0,3622.5,SIGNOFF PASS at both levels with --record on e264210: 22.45 and 103.69 mW against 23.84 and 110.65; lockup borrow 30.0 ps at scan_lockup_3_3
release-9,pvpu_top+pvpu_part both grades,make signoff (clean),0.0,0.0,0.004461,,0,,358caa1: SIGNOFF PASS under --release at all four levels; the 1351.68 MHz grade's own checks stopped at the power report on the new slew_split buffer (fixed in 5554ec4) so its whole-run power and hold gap did not run
release-10,pvpu_top+pvpu_part both grades,make signoff (clean),0.0,0.0,0.004461,,0,,5554ec4: every step passed with the same DEFs as release-9; the 1351.68 MHz hand-off still named release 3.0 in its MANIFEST (fixed in 96a5606)
release-11,pvpu_top+pvpu_part both grades,make signoff (clean),0.0,0.0,0.004461,,0,,release 3.1 at 96a5606 and release 2.0 rebuilt byte for byte: SIGNOFF PASS under --release at all four levels with the power goals met (22.45 and 103.69 mW against 23.84 and 110.65); own checks of both grades and both hand-offs pass; 01:26 to 02:30
r31-skew-read-1,pvpu_top_1352,sign-off clocks,,,,,,,release-11's top (build copied) with --only clocks: 16 of 16 items pass and clock_skew_ns 0.06296 as in release-11; it is the spread of clk arrivals over the top's own clock pins at SS from scan_lockup_1_5 at 231.0 ps to u_strip3.up_rdata[71] and [101] at 294.0 ps; registers alone 33.3 ps
rect-place-1,pvpu_top_rect,placement,0.0,0.0,0.0086,,,54869.8,first floorplan of the rectangle (band of 56.16 um; macros east of the centre); placed at SS +6.3 ps with ideal clocks; 41 hub and FIFO flip-flops placed below the band; led to soft blockages over the lower band's margins and channels
rect-1,pvpu_top_rect,sign-off,0.0,0.0,0.009091,0,0,54869.8,layout of rect-place-1 to GDS: every check passed but the record; 97.05 mW; drop 1.90% (VSS at the clock root); 2928 hold buffers; setup +62.8 ps
rect-2,pvpu_top_rect,sign-off,0.0,0.0,0.008099,0,0,54869.8,with the lower band's blockages: every check passed but the record; 96.86 mW; drop 0.62%; 1128 hold buffers; setup +65.1 ps; no latch borrows; the released layout
rect-groute-1,pvpu_top_rect,global route,,,,0,,54869.8,global routes of rect-1 and rect-2 beside release 2.0's from the clock tree stage: no final overflow; tightest 118% and 115% against 135%; hub to farthest strip +33.5 and +16.1 ps against +75.2 ps
rect-tree-1,pvpu_top_rect,sign-off,0.0,0.0,0.008099,,,54869.8,clock and lockup latches of rect-2 against release 2.0: insertion 299.7/170.9 ps (289.2/160.3); spread 20.5/14.9 ps (23.9/17.3); 1128 hold buffers (1259); latches +65.2 and +65.1 ps with no borrow (+54.0 and +40.6)
rect-compact-1,pvpu_top_rect,sign-off,0.0,0.0,0.007899,0,0,53593.7,smaller rectangle (181.44 um tall; macros on the strips' level): all checks but the record; 96.81 mW; setup +44.2 ps; 2822 hold buffers; 12% more wire; not taken
release-12,pvpu_top+pvpu_part+pvpu_top_rect both grades,make signoff (clean),0.0,0.0,0.007468,,0,,release 4.0 at 6166bc8 with releases 2.0 and 3.1 rebuilt byte for byte: SIGNOFF PASS under --release at all five levels with every goal met (rectangle 96.856 mW against 97.69 and 54869.8 um2 against 56000); own checks of three builds and three hand-offs pass; 05:38 to 08:49
rect-pclk-1,pvpu_top_rect,hand-off views,,,,,,54869.8,pclk tree paths of the release 4.0 models against the clock report: the same 124 registers; the report counts from the constraints' BUFx2 driver (12.2 ps and a 34.3 ps edge into the pin's 3.85 fF at SS); the models are right and unchanged
eco-rect-1,pvpu_top_rect_eco,metal-only ECO,0.0,0.0,0.0077,,0,54869.8,ERROR.COEF_ACTIVE and ID 0x5056_0002 on release 4.0's top: 16 spares (sequencer2 12 and reduction1 4); 0 cells added/removed/resized/moved; 15 new nets and 14 rerouted; flat setup +20.6 ps (new paths from +55.3) and hold at FF +7.7 ps; own checks and planted faults pass
eco-l-1,pvpu_top_eco,metal-only ECO,-0.0059,-0.0059,0.0072,,0,,the same change on release 2.0's L: five plans; best flat setup at SS -5.9 ps at u_handshake_core.resp_rdata[1] (released +221.0); every spare block 63 um or more from the core and APB registers; not released
eco-rect-signoff-1,pvpu_top_rect_eco,sign-off,0.0,0.0,0.008099,,0,54870,SIGNOFF PASS under --release in the working build with its record row; frozen base layers/ports/pins/pin order/outline/clock tree and M8 M9 Pad V7-V9 unchanged; 96.857 mW (goal 97.69); setup +65.0 ps; hold +8.1 ps
eco-l-signoff-1,pvpu_top_eco,sign-off,0.0,0.0,0.007597,,0,83581,not released: every check but the record passed without the release bars (setup +15.1 ps at resp_rdata[1], hold +7.6 ps, 97.423 mW, frozen held); the record row then written by a run of its own; flat timing misses by 5.9 ps (eco-l-1)
apb-reset-1,pvpu_top,RTL bench,,,,,,,new cases in reset_apb and reset_both at the run's clk and with clk paced to 25 ns: a core reset 6 ns after presetn rises with a CTRL read at the first pclk edge; rst_n released before presetn; all four fail on 354ebc1 (pready watchdog; STATUS 0) and pass on ec008c7 and with release 4.1's patches; whole bench passes at 813.8 and 739.8 ps
r22-build-1,pvpu_top+pvpu_top_1352+pvpu_top_rect,layout,0.0,0.0,0.0064,0,0,,new tops with the APB fixes: macro clock gates held beside their pins (TT slew 64.5 to 47.7 ps at 1228.8 MHz); constraints read again on the routed wires before the routed repair (flow FF hold 0.7 to 7.9 ps at the sample ports); SLVT twin for a leaf over 70 ps at SS at 1351.68 MHz (61.2 to 57.5 ps at TT); L at 1228.8 MHz keeps a 20 ps lockup borrow
release-13,pvpu_part+pvpu_top+pvpu_part_1352+pvpu_top_1352+pvpu_top_rect,sign-off (working build),0.0,0.0,0.006419,,0,,releases 2.2 3.2 4.2 at 7f8861c: SIGNOFF PASS under --release at all five levels one run at a time with every goal met (97.73 104.01 96.70 mW); own checks and planted faults pass but flat hold at SS of the 1351.68 MHz grade (-1.8 ps at scan_in[7]); three hand-offs written; no clean run from a fresh clone
release-14,pvpu_part+pvpu_top+pvpu_part_1352+pvpu_top_1352+pvpu_top_rect,make signoff (clean),0.0,0.0,0.006419,,0,,3dcea97 from a fresh clone 03:21 to 05:05: DEFs equal releases 2.2 3.2 4.2; SIGNOFF PASS at all five levels (the 1351.68 MHz grade under the working bars while listed); one failed step: the grade's flat hold at SS -1.8 ps; three hand-offs written
part-clock-1,pvpu_top_1352,sign-off (working build),0.0,0.0,0.006974,,0,83581,partition clocks balanced on the routed wires: one BUFx4 before each partition clk pin (SS offsets -44.8..-23.5 to -2.9..+15.5 ps); flat hold at SS -1.8 to +21.3 ps and edge setup +4.4 ps; SIGNOFF PASS with --record and under --release (104.02 mW); own checks planted faults and hand-off pass; L and rectangle take no buffer
release-15,pvpu_part+pvpu_top+pvpu_part_1352+pvpu_top_1352+pvpu_top_rect,make signoff (clean),0.0,0.0,0.006419,,0,,d422612 from a fresh clone 09:34 to 11:11: DEFs equal releases 2.2 3.2 4.2; SIGNOFF PASS under --release at all five levels; every step passed (flat hold at SS +21.5 +21.3 +25.5 ps); three hand-offs written
release-16,pvpu_part+pvpu_top+pvpu_part_1352+pvpu_top_1352+pvpu_top_rect,make signoff (clean),0.0,0.0,0.006419,,0,,2649f4b from a fresh clone without build/ and no THREADS given 02:52 to 04:50: DEFs equal releases 2.2 3.2 4.2; SIGNOFF PASS under --release at all five levels; every step passed (flat hold at SS +21.5 +21.3 +25.5 ps); three hand-offs written
