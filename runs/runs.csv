run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-23,npa_slice,synthesis,d9059cc,-223.0,-103498.6,,,,61466,14333.4,ideal clocks and fan-out wires; -58 ps by the layout estimate
synth-1,2026-12-23,npa_top,synthesis,d9059cc,-22.4,-73.3,,,,17219,5480.5,slices as black boxes; +1 ps by the layout estimate
synth-2,2026-12-23,npa_slice,synthesis,ea60c13,-181.0,-47666.0,,,,62198,14395.0,A0 match stage; +1 ps by the layout estimate and met at 634 ps
synth-2,2026-12-23,npa_top,synthesis,ea60c13,-4.7,-26.0,,,,16816,5435.0,carry-save slice sum; +2 ps by the layout estimate
place-1,2026-12-23,npa_slice,placement,,-417.0,-48630.0,,64,,,18112,one SRAM row per buffer; die 167.94 um; no setup repair; 62033-cell netlist
place-2,2026-12-23,npa_slice,placement,,-241.9,-46482.0,,23,,,18167,each buffer a two-row SRAM block
place-3,2026-12-23,npa_slice,placement,d9059cc,-50.1,-5389.0,,26,,,18071,setup repair after detailed placement; 66% placed
place-4,2026-12-23,npa_slice,placement,d9059cc,-4.5,-15.0,,20,,,18113,die 181.98 um; repair broke scan chains
place-5,2026-12-23,npa_slice,placement,d9059cc,-221.4,-1123826.6,,,,,,scan_en timed freely; discarded
place-6,2026-12-23,npa_slice,placement,d9059cc,-5.9,-13.4,,6,,,18195,scan_en free with setup exception; chains whole
place-7,2026-12-23,npa_slice,placement,82b5d23,-1.4,-1.7,-1.1,32,,,18321,SI setup untimed; views gave scan_in 575 ps setup
place-8,2026-12-23,npa_slice,placement,82b5d23,-17.1,-136.0,3.8,19,,104922,18292,ideal clocks; 57.2% with taps; worst A2 accumulator
top-1,2026-12-23,npa_top,placement,d9059cc,-110.4,-6822.0,,,,,,sd pins under east strip; 8 chains of 874 (limit raised)
top-2,2026-12-23,npa_top,placement,d9059cc,-561.0,-10280.4,,,,,,port flops held at pins; discarded
top-3,2026-12-23,npa_top,placement,d9059cc,-677.4,-29458.6,,,,,,input port flops and sd beat held; discarded
top-4,2026-12-23,npa_top,placement,d9059cc,-119.4,-11324.2,,,,,,no regions; scan_mode held at 0
top-5,2026-12-23,npa_top,placement,82b5d23,-337.0,-7921.1,,,,,,three sd stages held along the way; discarded
top-6,2026-12-23,npa_top,placement,82b5d23,-19.1,-43.9,9.0,3299,,,,sd pins at channel between slices 1 and 2
top-7,2026-12-23,npa_top,placement,82b5d23,-276.9,-3083.7,6.2,1557,,,,views of place-7; scan_in into slices
top-8,2026-12-23,npa_top,placement,82b5d23,-5.7,-8.9,8.7,1673,,45712,8588,ideal clocks; own cells and tap store; 18 chains max 361
route-1,2026-12-23,npa_slice,cts,82b5d23,-72.1,-23815.0,0.6,,,,,LVT tree 362-370 ps; SRAMs on leaf nets; repair at default price
route-2,2026-12-23,npa_slice,cts,82b5d23,-62.5,-17411.2,0.8,,,,,SLVT buffers; 40 um clusters; SRAM leaf buffers; 282-293 ps
route-3,2026-12-23,npa_slice,global route,82b5d23,-26.2,-1574.0,0.4,0,,,,repair may spend 20% area per 1% period
route-4,2026-12-23,npa_slice,global route,82b5d23,-26.8,-3141.3,-0.5,0,,,,input port registers one clock buffer later; dropped
route-5,2026-12-23,npa_slice,global route,82b5d23,-26.1,-1397.1,0.8,0,,,,hold margin 4 ps
route-6,2026-12-23,npa_slice,cts,82b5d23,-51.8,-10393.5,0.8,,,,,port registers moved to pins; dropped
route-7,2026-12-23,npa_slice,detailed route,82b5d23,,,,0,12,,,SRAM row seam shorts on M4; trunk rule tapered; extraction stopped
route-8,2026-12-23,npa_slice,global route,82b5d23,-79.9,-13665.3,,0,0,,,1.08 um SRAM row gap; trunk rule 0.12/0.16 um; scan chain end far from pins
route-9,2026-12-23,npa_slice,final,82b5d23,-20.3,-1600.4,-9.6,0,0,,,scan pins along whole south edge; decaps slipped into fill
route-10,2026-12-24,npa_slice,final,82b5d23,-25.3,-2831.9,-6.7,0,0,106446,,fillers of three Vts; SRAM feed slew 68.9 ps
route-11,2026-12-24,npa_slice,final,82b5d23,-7.7,-148.4,-14.9,0,0,108864,,two SRAM buffers per feed net; feed slew 47.3 ps
route-12,2026-12-24,npa_slice,final,82b5d23,-28.2,-4925.2,-3.0,0,0,106237,,SRAM pins left to the tree builder; gate output 40.5 ps
route-13,2026-12-24,npa_slice,final,82b5d23,1.1,0.0,0.9,0,0,109615,19047,ICGx3 SLVT gate; sign-off hold FF -0.8 ps on bsmp_index[10]
route-14,2026-12-24,npa_slice,final,82b5d23,3.4,0.0,0.0,0,0,105722,,skew bound 25 ps; sign-off hold FF -2.5 ps on 6 ends; dropped
route-13r,2026-12-24,npa_slice,final,a04b09c,1.1,0.0,0.9,0,0,109615,19047,rebuilt from the committed scripts with the tool settings moved; views identical
top-9,2026-12-23,npa_top,placement,82b5d23,-23.0,-90.6,,355,,,,register pins at top corner; tap store on notch line; placed views
top-10,2026-12-23,npa_top,placement,82b5d23,-26.7,-89.9,,468,,,,tap read data on west-facing notch edge
top-11,2026-12-23,npa_top,placement,82b5d23,-83.1,-845.1,,7,,,,slice 2 port stages held east of slice 2
top-12,2026-12-23,npa_top,placement,82b5d23,-563.4,-16466.0,,,,,,slice 0/3 broadcast stages held in backbone; global route failed; discarded
top-13,2026-12-24,npa_top,placement,82b5d23,-66.9,-488.9,,1,,,,route-11 floorplan; placed views
top-14,2026-12-24,npa_top,placement,82b5d23,-33.8,-168.3,,2,,,,route-16 floorplan; slice routed views of 00:22
troute-1,2026-12-23,npa_top,cts,82b5d23,-206.6,,,,,,,placed views; 37-level tree; 1189 ps clock slew at slice pins
troute-2,2026-12-23,npa_top,global route,82b5d23,-147.0,,,70,,,,slice tree views; SRAM clock 112-187 ps
troute-3,2026-12-23,npa_top,detailed route,82b5d23,-112.1,,,79,87,,,regions released; SRAM buffers; tap pins in notch
troute-4,2026-12-23,npa_top,route,82b5d23,-49.3,-774.8,-13.0,92,0,,,tap pins 0.1 um inside notch; macro gap
troute-5,2026-12-23,npa_top,route,82b5d23,-33.5,-478.3,-6.9,63,0,,,buffers every 50 um; SRAM fed ahead of leaves
troute-6,2026-12-23,npa_top,route,82b5d23,-50.2,-675.6,-7.2,82,0,,,SRAM buffers halfway
troute-7,2026-12-23,npa_top,route,82b5d23,-18.1,-137.8,-13.2,8,0,,,soft-decision port flops low in channel
troute-8,2026-12-23,npa_top,route,82b5d23,-15.5,-234.4,-8.8,6,0,45801,,SRAM buffers on leaf nets
troute-9,2026-12-24,npa_top,route,82b5d23,-7.6,-13.7,-25.5,7,0,,,interim routed views; tool-only slew/skew options dropped; clock 48.1 ps
troute-10,2026-12-24,npa_top,route,82b5d23,-41.8,-317.0,-9.0,10,0,,,30 ps clock slew aim via constraints
troute-11,2026-12-24,npa_top,route,82b5d23,-35.1,-260.0,-2.2,17,0,46467,,tap request/address on west-facing edge
troute-12,2026-12-24,npa_top,route,82b5d23,-112.1,-13844.0,-8.4,14,0,49254,,route-top on placed views; clock 1211 ps at slice pins
troute-13,2026-12-24,npa_top,route,82b5d23,-30.4,-380.0,-7.6,6,0,,,soft blockage at channel mouth
troute-14,2026-12-24,npa_top,route,82b5d23,-15.7,-302.8,-6.6,38,0,,,wider blockage; discarded
troute-15,2026-12-24,npa_top,route,82b5d23,5.3,0.0,-1.8,5,0,46809,,slice routed views; clock 44.1 ps at SRAM bank 3
troute-16,2026-12-24,npa_top,route,82b5d23,-3.7,-3.7,-3.8,4,0,46646,,SRAM feed by nearest register clock pin; only failing ends tap_addr/tap_rd into SRAM pins
troute-17,2026-12-24,npa_top,route,82b5d23,-32.0,-106.3,-1.5,3,0,,,hold margin 25 ps; discarded
troute-18,2026-12-24,npa_top,route,bace50b,6.1,0.0,9.7,,0,,,tap port lands in flops ahead of the tap store; routed slice views in three corners
route-15,2026-12-24,npa_slice,final,ae01121,-0.3,-0.3,-1.1,,0,105628,,hold margin 8 ps; repair stopped short; dropped
route-16,2026-12-24,npa_slice,final,ae01121,-4.2,-5.3,5.5,,0,106055,,M5 straps every 1.8 um; hold ECO at 3 ps read the SDC before the wires; RVT buffer; dropped
route-17,2026-12-24,npa_slice,final,ae01121,0.7,0.0,2.1,,0,,,ECO reads wires first; SLVT buffer; sign-off hold FF -2.0 ps on 3 ends; IR 0.32%/0.29%
route-18,2026-12-24,npa_slice,final,cc0e164,0.7,0.0,5.5,,0,106059,,ECO margin 7 ps; SIGNOFF PASS (setup +1.59 ps hold +0.48 ps); rebuilt identically from the commit
troute-19,2026-12-24,npa_top,final,ae01121,-43.6,-82.2,5.0,,0,46452,,routed slice views; scan_mode free; SRAM clock feeds apart; smp_valid flop 286 um from its pin
troute-20,2026-12-24,npa_top,final,ae01121,-23.6,-29.4,13.3,,0,,,sample port flops in the west strip; notch scan pins
troute-21,2026-12-24,npa_top,final,ae01121,-27.9,-27.9,6.7,,0,48035,,hold margin 6 ps; post-route hold ECO; sample inputs 210 ps of hold buffers
troute-22,2026-12-24,npa_top,final,ae01121,-252.6,-2937.6,6.0,,0,,,ECO placed buffers at slice centres; dropped
troute-23,2026-12-24,npa_top,final,36b3f7a,3.5,0.0,6.0,,0,46900,,ECO buffers by the pin; flat timing -29.6 ps on functional scan outputs
troute-24,2026-12-24,npa_top,final,36b3f7a,23.9,0.0,6.9,,0,47181,,scan outputs gated by scan_mode; gates remapped by repair; dropped
troute-25,2026-12-24,npa_top,final,36b3f7a,17.5,0.0,6.8,,0,,,gates kept from repair at the chain end; 135 ps on gate outputs; dropped
troute-26,2026-12-24,npa_top,final,aafd285,7.6,0.0,6.4,,0,46909,,gates by their pins; 67.1 ps on a 184 um M7 wire across slice 2
troute-27,2026-12-24,npa_top,final,aafd285,7.6,0.0,6.4,,0,,,slew ECO at double width; the router wrote the rule as TAPER and nothing changed; dropped
troute-28,2026-12-24,npa_top,final,aafd285,8.1,0.0,6.8,,0,,,slice 2 target-set flops in the east strip; port buffers after the gates; sign-off equiv found loops through the ports
troute-29,2026-12-24,npa_top,final,47dec3b,8.1,0.0,6.8,,0,,,chain-end nets renamed after the port; layout as troute-28; the layout of the whole sign-off run
route-19,2026-12-24,npa_slice,final,7ce3bd4,0.7,0.0,5.5,,0,106059,,Vt recovery: 1736 SLVT cells to LVT; SLVT 35.6% to 34.0%
route-20,2026-12-24,npa_slice,final,2513164,-5.7,-6.4,3.0,,0,107919,19101,176.58 um outline from RTL freeze; 62.8% utilization; update outputs miss; dropped
route-21,2026-12-24,npa_slice,final,2513164,-3.1,-6.8,2.6,,0,107814,,177.93 um outline from route-20's area; 61.7%; sample input behind an RVT BUFx2 misses
route-22,2026-12-24,npa_slice,final,3140dae,-3.0,-3.0,5.1,,0,107843,,ECO setup swaps and setup reserve 15 ps; ECO timed scan_en free and missed an accumulator path that the final report reads
route-23,2026-12-24,npa_slice,final,3140dae,5.0,0.0,5.1,,0,107843,,second hold round and setup swaps under the functional SDC; SIGNOFF PASS (setup +5.08 ps hold +0.65 ps)
troute-30,2026-12-24,npa_top,final,3140dae,16.5,0.0,6.2,,0,47577,,L of 604.58 x 377.86 um on route-23; flat hold -3.3 ps at FF on scan_in[127]
troute-31,2026-12-24,npa_top,final,3140dae,12.3,0.0,12.0,,0,47642,,second hold round at 12 ps under the functional SDC; 65 buffers; flat hold +2.3 ps
route-24,2026-12-24,npa_slice,final,cf3a90a,5.3,0.0,2.7,,0,,,trunk nets kept to M5-M6 in detailed routing (98.89%); the ECO extracts rule wires at layer width as sign-off does; sign-off timing setup +5.26 ps hold +2.68 ps
route-25,2026-12-24,npa_slice,final,cf3a90a,5.3,0.0,2.7,,0,,,route-24's layout; final SPEF and timing views extracted as sign-off does
troute-32,2026-12-24,npa_top,final,cf3a90a,21.4,0.0,9.6,,0,,,trunk rule 0.16 um on M6-M7; M7 blocked over the slices; 20 gated-tree trunk nets still without the rule; sign-off timing
troute-33,2026-12-24,npa_top,final,cf3a90a,,,,,0,,,rule through the clock gates and to the slices' clock pins: 217 trunk nets under it
troute-34,2026-12-24,npa_top,final,cf3a90a,3.6,0.0,8.7,,0,,,ECO again on route-25's views; sign-off timing; hold correlation up to 4.7 ps at FF
troute-35,2026-12-24,npa_top,final,20c1c4b,5.5,0.0,11.2,,0,,,whole top on route-25's views; sign-off timing; route figures now read the functional SDC (flow SDC -21.5 ps on scan outputs)
clean-1,2026-12-24,npa_slice,final,20c1c4b,5.3,0.0,2.7,,0,107932,12553.8,make signoff from an empty build/ in 7945 s; same DEF as route-25; SIGNOFF PASS
clean-1,2026-12-24,npa_top,final,20c1c4b,5.5,0.0,11.2,,0,48089,6084.8,same make signoff run; same DEF as troute-35; SIGNOFF OPEN on the two tool: IR rows only
release-1,2026-12-24,npa_slice,final,07dc437,5.3,0.0,2.7,,0,107932,12553.8,signoff 1.6d --release on the clean build of 20c1c4b (route-25) in 42 min; SIGNOFF PASS
release-1,2026-12-24,npa_top,final,07dc437,5.5,0.0,11.2,,0,48089,6084.8,signoff 1.6d --release on the clean build of 20c1c4b (troute-35) in 99 min; SIGNOFF FAIL on the two tool: IR rows only (2.97%)
route-26,2026-12-25,npa_slice,final,380f5d4,4.8,0.0,7.0,,0,107960,,ECO extracts with sign-off's extractor; capture flops to SLVT and hold-path sizing; sign-off timing (slice_timing_run5); hold correlation 0.16 ps
troute-36,2026-12-25,npa_top,final,bdbc596,6.3,0.0,11.8,,0,48086,,same ECO and notch pin stubs on troute-35's placement and tree; sign-off timing (top_timing_run5); hold correlation 0.26 ps; pin access 87 pins clean
clean-2,2026-12-25,npa_slice,final,bdbc596,4.8,0.0,7.0,,0,107960,12559.6,make signoff from an empty build/ in 10380 s; route-26 again; SIGNOFF PASS
clean-2,2026-12-25,npa_top,final,bdbc596,6.2,0.0,11.9,,0,46768,6025.9,troute-37: whole top on route-26's views with the new ECO and pin stubs; same make signoff run; SIGNOFF OPEN on the two tool: IR rows only
rc-1,2026-12-25,npa_slice,placement,ddc62b7,-12.5,-64.8,,,,84588,10602.8,recovery trial 1: the placer's repairs not kept (GPL_KEEP_OVERFLOW 0); cells with 6394 taps (108856 in release 1.1's build); runs/recovery.rst
rc-2,2026-12-25,npa_slice,placement,ddc62b7,-0.8,-1.7,,,,84683,10609.0,trial 2: rc-1 with set_opt_config -spend_slack 1 from placement; cells with taps
rc-2,2026-12-25,npa_slice,final,ddc62b7,2.8,0.0,7.0,,,93440,,trial 2 routed; the ECO ended 2.2 ps under its 5 ps setup margin
rc-3,2026-12-25,npa_top,placement,ddc62b7,19.1,0.0,,,,44120,4935.4,trial 3: the top as rc-2 on release 1.1's slice views; cells with 13099 taps (59333 in release 1.1's build)
rc-3,2026-12-25,npa_top,final,ddc62b7,7.5,0.0,9.6,,,43725,,trial 3 routed; the ECO ended 2.4 ps under its 12 ps hold margin
rc-4,2026-12-25,npa_slice,final,ddc62b7,5.0,0.0,7.0,,,93885,12663.0,trial 4: rc-2 with SETUP_SLACK_MARGIN 5; 64.1 ps data transition (17 pins over 60); 121.42 mW (sign-off power check); 6025 SDFHx4
rc-5,2026-12-25,npa_slice,final,ddc62b7,4.8,0.0,7.0,,,95591,,trial 5: rc-4 with the setup repair after the tree priced at 5% of area for 1% of period
rc-6,2026-12-25,npa_slice,final,200505d,-4.1,,4.2,,,97555,,trial 6: rc-4 with SLEW_MARGIN 10 (first build of the release commit; stopped after the slice)
rc-7,2026-12-25,npa_slice,final,200505d,2.5,0.0,7.0,,,92516,,trial 7: rc-6 with no buffering in setup repair after the tree; 64.3 ps data transition
rc-8,2026-12-25,npa_slice,placement,200505d,,,,,,107158,11847.2,trial 8: only the placer's later pass kept (GPL_KEEP_OVERFLOW 0.2): +29.3% area in the pass; cells with taps; stopped
rc-9,2026-12-25,npa_slice,placement,200505d,-35.1,-407.6,,,,,,trial 9: rc-6 with set_opt_config -area_per_power 1; the repair after the tree inserted 17414 buffers; stopped
rc-10,2026-12-25,npa_slice,final,ddc62b7,2.3,0.0,7.0,,,99505,,trial 10: rc-4 with SDFHx4 barred from the repairs; 120.22 mW (sign-off power check)
release-2,2026-12-25,npa_slice,final,00ae459,5.3,0.0,7.3,,0,107974,12561.6,signoff 1.6d --release -j 4 in 26 min on the build of 00ae459 (ECO aiming 0.5 ps past its margins); SIGNOFF FAIL on the two open goal items only; record check passed
clean-3,2026-12-25,npa_slice,final,5a55080,5.3,0.0,7.3,,0,107974,12561.6,make signoff from an empty build/ in 7358 s (exit 1); slice DEF byte-identical to release-2's; SIGNOFF OPEN on goals only; runs/recovery.rst
clean-3,2026-12-25,npa_top,final,5a55080,8.1,0.0,12.3,,0,46769,6023.8,top rebuilt on the new slice views with BUFx16f tap-store clock buffers; SIGNOFF OPEN on ir (tool rows) levels and goals; flat timing -1.1 ps on core_rst_n to u_slice0/smp_valid; not released
clean-4,2026-12-25,npa_slice,final,618eb4e,4.8,0.0,7.0,,0,107960,12559.6,make signoff from an empty build/ after the revert to release 1.1 settings; SIGNOFF OPEN on goals only; sign-off rows equal release 1.1's; the top's run did not finish in the session
clean-5,2026-12-25,npa_slice,final,7862ea6,5.3,0.0,7.3,,0,107974,12561.6,make signoff from an empty build/ in 7899 s (exit 2 on the top's correlation check); slice DEF byte-identical to clean-3's; SIGNOFF OPEN on goals only; runs/recovery.rst
clean-5,2026-12-25,npa_top,final,7862ea6,11.4,0.0,12.8,,0,48190,6160.8,second margin candidate: clean-3's settings and the functional reset bypass paths false; SIGNOFF OPEN on ir (tool rows) levels and goals; flat timing +13.5 ps; correlation 1.77 ps setup and 0.68 ps hold on port ends; not released
release-3,2026-12-25,npa_top,final,7862ea6,11.4,0.0,12.8,,0,48190,6160.8,signoff 1.6d --release -j 10 on clean-5 in 36 min; SIGNOFF FAIL on ir (tool rows) levels and goals only; record check passed
release-4,2026-12-25,npa_top,final,364e901,6.2,0.0,11.9,,0,46768,6025.9,signoff 1.6d --release -j 10 on clean-4 (release 1.1's layouts) in 34 min; SIGNOFF FAIL on ir (tool rows) levels and goals only; record check passed against release 1.1's rows
clean-6,2026-12-25,npa_slice,final,202e603,5.3,0.0,7.0,,0,107799,12649.3,third margin candidate: port budgets from the first-named register within 1 ps of the mean and the ECO one mode a corner; SIGNOFF OPEN on goals only; hold 6.985 ps under the ECO's 7 ps; runs/recovery.rst
clean-6,2026-12-25,npa_top,final,202e603,5.1,0.0,12.0,,,,,sign-off stopped before its drc for clean-7; every other check passed but the ir tool rows (2.9779% and 2.9851%)
clean-7,2026-12-25,npa_slice,final,04a94cb,5.3,0.0,7.2,,0,107804,12648.6,clean-6 with the ECO aiming 0.1 ps past its margins; SIGNOFF OPEN on goals only; correlation 0.06 and 0.05 ps; utilization 62.0008% over 62% (project check failed); not released
clean-7,2026-12-25,npa_top,final,04a94cb,5.2,0.0,12.1,,0,46592,6062.3,SIGNOFF OPEN on ir (tool rows) levels and goals; correlation 0.02 and 0.10 ps; flat timing +5.2 ps; 524.13 mW; not released
release-5,2026-12-26,npa_top,final,04a94cb,5.2,0.0,12.1,,0,46592,6062.3,signoff 1.6d --release -j 8 on clean-7 in 42 min; SIGNOFF FAIL on ir (tool rows) levels and goals only; record check passed
release-6,2026-12-26,npa_slice,final,04a94cb,5.3,0.0,7.2,,0,107804,12648.6,signoff 1.6d --release -j 8 on clean-7 in 18 min; SIGNOFF FAIL on goals only; record check passed; the project's utilization check failed (62.0008%)
eco-area-1,2026-12-26,npa_slice,final,b86702f,5.1,0.0,7.1,,0,,12183.7,area step in the ECO run again from clean-7's database before the ECO; 17383 cells smaller (465.58 um2); utilization 60.50%; runs/recovery.rst
eco-area-1,2026-12-26,npa_top,final,b86702f,5.3,0.0,12.2,,0,,,the same on clean-7's top: 13942 cells smaller (501.14 um2); 61 hold buffers in the second round
clean-8,2026-12-26,npa_slice,final,b86702f,5.1,0.0,7.1,,0,107813,12183.7,area step; SIGNOFF FAIL on electrical (2 pins at 61.5 ps over 60 ps) and goals; 118.56 mW; utilization 60.50%; not released
clean-8,2026-12-26,npa_top,final,b86702f,,,,,,,,sign-off stopped after ir; electrical failed on 5 pins (63.6 ps); ir tool rows 2.9534% and 2.9606%; not released
eco-area-2,2026-12-26,npa_slice,final,af04027,5.1,0.0,7.1,,0,107812,,the area step judged again on the new wires (201 cells back to their old size) and the Vt recovery held to 50 ps; 17181 cells smaller (456.14 um2); no slew violation at the ECO's end
eco-area-2,2026-12-26,npa_top,final,af04027,5.4,0.0,12.2,,0,,,the same on clean-7's top: 121 cells back; 13821 smaller (491.97 um2)
clean-9,2026-12-26,npa_slice,final,af04027,5.1,0.0,7.1,,0,107812,12193.0,release 1.2; SIGNOFF OPEN on goals only; 118.59 mW; utilization 60.53%; correlation 0.06 and 0.05 ps; runs/release-1.2.rst
clean-9,2026-12-26,npa_top,final,af04027,5.3,0.0,12.2,,0,48039,5644.1,release 1.2; SIGNOFF OPEN on ir (tool rows 2.954% and 2.9611%) levels and goals; 519.26 mW; flat timing +5.2 ps; correlation 0.06 and 0.11 ps
release-7,2026-12-26,npa_top,final,af04027,5.3,0.0,12.2,,0,48039,5644.1,signoff 1.6d --release -j 8 on clean-9 in 47 min; SIGNOFF FAIL on ir (tool rows) levels and goals only; record check passed (20 figures)
release-8,2026-12-26,npa_slice,final,af04027,5.1,0.0,7.1,,0,107812,12193.0,signoff 1.6d --release -j 8 on clean-9 in 19 min; SIGNOFF FAIL on goals only; record check passed (18 figures)
cross-1,2026-12-26,npa_top,final,1114a89,5.7,0.0,12.1,,0,46088,,new top with the holding register and capture reset and the reg_clk chain's pins on reg_clk; sign-off --only crossings stopped in the SDC (no core_clk register within 1 ps of the mean without parasitics); b000b36 counts from the nearest and then 8 of 8 items passed without the scan_out crossing row
clean-10,2026-12-26,npa_slice,final,b000b36,5.1,0.0,7.1,,0,107812,12193.0,release 1.3; the same slice as release 1.2 to the last figure; SIGNOFF OPEN on goals only; 118.59 mW; correlation 0.06 and 0.05 ps; runs/release-1.3.rst
clean-10,2026-12-26,npa_top,final,b000b36,5.6,0.0,12.1,,0,46088,5530.2,release 1.3; SIGNOFF OPEN on ir (tool rows 2.954% and 2.9611%) levels and goals; 519.18 mW; reg_clk chain hold +18.6 ps (in) and +71.8 ps (out) at FF in shift; flat timing -6.7 ps until 7217911 then +5.6 ps; correlation 0.05 and 0.09 ps
ci-11,2026-12-26,npa_top,final,a554422,-6.7,-97.1,7.2,,0,46088,,.ci/run from a fresh clone failed on flat timing alone (scan_in[109] into slice 3; the flat session's port reference took the slices' registers into the mean); 7217911 mends the check
release-9,2026-12-26,npa_top,final,b000b36,5.6,0.0,12.1,,0,46088,5530.2,signoff 1.6d --release -j 8 on clean-10 in 57 min; SIGNOFF FAIL on ir (tool rows) levels and goals only; record check passed (20 figures)
release-10,2026-12-26,npa_slice,final,b000b36,5.1,0.0,7.1,,0,107812,12193.0,signoff 1.6d --release -j 8 on clean-10 in 27 min; SIGNOFF FAIL on goals only; record check passed (18 figures)
ci-12,2026-12-26,npa_top,final,7217911,5.6,0.0,7.2,,0,46088,,.ci/run from a fresh clone with an empty HOME passed in 49 min 11 s beside the top's sign-off and release runs; flat timing as in clean-10
