run,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,note
synth-48,b39fe5f,synthesis,0.07,0,,,,225666,"MAX_DISP 48, synthesis's own estimate; 16,321 cells"
synth-64,3dbd1aa,synthesis,,,,,,280685,"MAX_DISP 64; 20,320 cells, 344,828 um2 after scan"
place-64,3dbd1aa,placement repair,0.864,0,,,,359670,"ideal clocks at ss_100C_1v60; 22,981 cells; 45.1 % of the placeable area"
route-1,e6c2667,finish,1.403,0,0.039,"28,240 tracks over the reserve on 16,719 gcell edges, none short",0,411567,"stage scripts before commit; sign-off slack, electrical and clocks; clock arrival 3.517 ns mean at ss_100C_1v60; 19 antenna nets left; SRAM data input slews up to 5.6 ns"
route-2,84d16af,finish and whole sign-off,0.579,0,0.051,"34.5 % of tracks used; none short",1,417032,"band without the tie strips; 29 antenna nets, 18 slew pins, 1 npc.2; clock insertion 3.828 ns max at ss_100C_1v60"
route-3,6832289,ECO with extracted parasitics,1.063,0,0.077,"25,427 tracks over the reserve on 13,471 gcell edges, none short",0,416990,"scan chains ordered by leaf clock net after the tree; router violations 0, decks not run; 1 slew pin, 58 antenna nets; clock insertion 3.812 ns max, 3.424 ns mean at ss_100C_1v60"
floorplan-a,d656bb0,global route,0.670,0,0.091,"2,687 tracks over the reserve on 2,372 gcell edges, none short",,357530,"outline A, die 2,746.2 x 1,275.7 um (3.503 mm2, 2.153:1); placed setup +0.898 ns at ideal clocks; first tree 3.702 ns at the latest pin on the global routes"
route-a1,d656bb0,finish and whole sign-off,0.599,0,0.084,none short,0,397077,"31 antenna nets and 12 slew pins at sign-off; clock insertion 3.411 ns max, 3.169 ns mean at ss_100C_1v60"
route-a2,ccfe8e1,finish and whole sign-off,0.806,0,0.084,none short,0,399787,"SRAM input buffers, signals on met1 to met4, antenna margin 70; no antenna net, no slew pin; clock insertion 3.314 ns max, 3.129 ns mean at ss_100C_1v60"
route-a3,762f608,finish and whole sign-off of both revisions,0.752,0,0.058,none short,0,402734,"SIGNOFF PASS on both revisions with --record; base clock insertion 3.567 ns max at ss_100C_1v60 (own check fails), final 3.275 ns"
route-a4,6524956,finish and whole sign-off of both revisions,0.553,0,0.071,none short,0,412751,"gate copies of at most 16 registers, antenna margin 75; SIGNOFF PASS on both with --record; clock insertion 3.137 ns max at ss (base)"
route-a4-final,6524956,finish and whole sign-off,0.654,0,0.033,none short,0,446049,"final revision in the same outline; SIGNOFF PASS with --record; clock insertion 3.294 ns max at ss; 46.8 % synthesized after scan"
release-1.0,cd83e3e,make signoff from a clean checkout and --release,0.553,0,0.071,none short,0,412751,"both revisions SIGNOFF PASS (30 items each), own checks and views pass, --release SIGNOFF PASS on each; 41 min 45 s; layouts equal to route-a4's; final revision setup +0.654 ns, hold +0.033 ns"
eco-fill,6fdb422,ECO of the fill limit on the routed final revision and whole sign-off,0.705,0,0.033,none short,0,447344,"134 cells added (123 patch, 11 repair), 15 removed, none moved, 886 nets rerouted; SIGNOFF PASS (30 items) with --record; own checks pass; 47.0 % after scan"
release-1.1,00d7810,make signoff from a clean checkout and --release on the ECO configuration,0.705,0,0.033,none short,0,447344,"base, final and ECO SIGNOFF PASS (30, 30, 31 items), own checks and views pass, --release SIGNOFF PASS on the ECO; 50 min 28 s; layouts equal to route-a4, route-a4-final and eco-fill; CI 9 min 9 s"
power-base,04160f9,sign-off's power check on the ECO revision's routed layout,,,,,,447344,"102.24 mW: 56.30 in the SRAMs (40 assumed), 45.93 in the logic; alignment delay 14.1 mW"
lp-16,f6c64a0,low-power revision routed with sparse gate copies of up to 16 registers; slack electrical clocks power,0.537,0,0.056,none short,0,,"82.93 mW, logic 34.73 mW over the 34 mW goal; 3 slew pins and 1 load over at ss"
lp-a,f6c64a0,low-power revision routed with sparse gates split by reach alone; slack electrical clocks power,0.623,0,0.070,none short,0,,"81.24 mW, logic 33.05 mW; insertion 3.402 ns at ss"
lp-b,f6c64a0,low-power revision routed with sparse gate copies of up to 64 registers; slack electrical clocks power,0.657,0,0.075,none short,0,447589,"80.92 mW, logic 32.72 mW; insertion 3.410 ns at ss"
lp-signoff,6216d1c,whole sign-off of the low-power revision with --record,0.657,0,0.075,none short,0,447589,"SIGNOFF PASS (29 items), power goals met; layout equal to lp-b's; own checks and views pass; 48.0 % after scan with 264 spare cells"
release-1.2,438a00f,make signoff from a clean checkout and --release on the low-power configuration,0.657,0,0.075,none short,0,447589,"base, final, ECO and low-power SIGNOFF PASS (30, 30, 31, 30 items), own checks, cycle comparisons and views pass, --release SIGNOFF PASS on the low-power revision; 68 min 47 s; layouts equal to route-a4, route-a4-final, eco-fill and lp-signoff; 80.9 mW, logic 32.7 mW"
metal-t1,fc941f9,metal patch stage trial: plan with every cell nearest its logic,,,,,,,"scripts uncommitted; detailed route stopped: no way into the output of spare_3_1_1_mux2_1, shut in by held met1"
metal-t2,fc941f9,metal patch stage trial: global route with one track of overflow allowed,,,,1 track,,,"scripts uncommitted; routed, but the router's antenna cure added 4 cells (antload*); the cure is left out since"
metal-t3,fc941f9,metal patch stage trial: spare pins crossed by nets on held masks passed over,-11.088,,0.089,,0,,"scripts uncommitted; patch spread over 1.5 mm; 40 electrical and 4 antenna violations"
metal-t4,fc941f9,metal patch stage trial: status register beside the register file,-7.037,,0.088,,0,,"scripts uncommitted; out_ready path across the die; 16 electrical and 2 antenna violations"
metal-t5,fc941f9,metal patch stage trial: status register beside the output unit with two repeaters a run,0.561,,0.088,,0,,"scripts uncommitted; 25 slew and load and 5 antenna violations on hops up to 560 um"
metal-a,67e5398,metal patch stage with hops of about 300 um as a cost; signoff frozen antenna slack electrical routing equiv,0.642,,0.075,,0,,"sign-off figures; no electrical violation; antenna fails on metal_clear_repeat_6 at spare_9_0_3_a21oi_1/A2 (534 against 400 on met2)"
metal-t6,67e5398,metal patch stage trial: the clear run's last buffer in the output unit's row,0.555,,0.090,,0,,"stage figures; 2 antenna violations: the climb onto a buf_2 input and a 451 um hop"
metal-b,67e5398,metal patch stage with the clear run ending on inverters,0.562,,0.090,,0,,"stage figures; no violation; a gated clock leaf crossing a used pin routed again (+16 ps at its sinks)"
metal-c,6169f3e,metal patch stage with clock nets held,0.562,,0.088,,0,447589,"stage figures; 25 spare cells in 13 sets, 73 nets routed on met1 to met3, no router, slew, load or antenna violation"
metal-signoff,4b52eb0,whole sign-off of the metal revision with --record,0.633,0,0.075,none short,0,447589,"SIGNOFF PASS (30 items); 0 cells added, removed, moved, resized; 73 nets rerouted; via3 to met5 and base layers kept; 80.94 mW, logic 32.74 mW; own checks pass, insertion 3.413 ns at ss"
release-1.3,18f7de4,make signoff from a clean checkout and --release on the metal configuration,0.633,0,0.075,none short,0,447589,"base, final, ECO, low-power and metal SIGNOFF PASS (30, 30, 31, 30, 31 items), own checks, GDS comparison below mcon, cycle comparisons and views pass, --release SIGNOFF PASS on the metal revision; 83 min; layouts equal to route-a4, route-a4-final, eco-fill, lp-signoff and metal-c; CI 20 min 29 s on b4e0b56 and 19 min 35 s on cff9d08"
fast-baseline,b2a0e6c,timing of the routed metal layout at the fast limits,-1.589,-31.55,0.075,,,447589,"make fast_baseline: 63 of 23,409 endpoints miss at 11.111 ns; stall to slot gates -1.588, disparity -1.319, hole counters -1.303, blender -0.906, window -0.344, boundary -0.252; record runs/fast_baseline.rst"
fast-t0,b2a0e6c,routed fast layout with the metal function written in; slack and electrical,0.327,0,0.067,none,,,"unchanged RTL at 11.111 ns: placement +0.27 by the flow's estimate; netlist after scan with spares 380,214 um2 (48.007 %, over the limit)"
fast-t1,54f048e,routed fast layout of a draft RTL (counters with an enable and restructured compares); slack and electrical,0.453,0,0.060,none,,,"not committed: the counters cost 425 um2 and the compares saved 189 um2 (two more syntheses), so the counter change was dropped"
fast-t2,ebdaf19,routed fast layout with the compares and the stall bit's flop in the east region; slack and electrical,0.201,0,0.084,none,,,"FAIL electrical: load_slew5436/A and ANTENNA_88/DIODE at 3.741 ns (limit 1.5), a rebuffered net of the third repair round routed with a detour"
fast-t3,1f59fd8,routed fast layout with five repair rounds; slack and electrical,0.201,0,0.084,none,,,"electrical passes; the fourth round cleared the net; the layout of fast-signoff"
fast-s1,1f59fd8,whole sign-off of fast-t3 with --record,0.201,0,0.084,none short,0,450890,"SIGNOFF FAIL: coverage, mutants and gatesim could not run past the bench item open at 11.111 ns, before their pending rows; every layout, timing and logic check passed; 88.947 mW"
fast-signoff,1a152e9,whole sign-off of fast-t3,0.201,0,0.084,none short,0,450890,"SIGNOFF OPEN (26 passed; open: bench, coverage, mutants, gatesim, the locked bench's core-reset sweep at 11.111 ns); record 18 of 18; 88.947 mW, logic 39.16 mW; IR 0.050 %; own checks pass, insertion 3.381 ns at ss; stand-in at 13.333 ns: bench 16/16, coverage 99.1/99.3 %, mutants 29/30 and 17/20, gatesim 24/24"
release-1.4,066624f,make signoff from a clean checkout and --release on the fast configuration,0.201,0,0.084,none short,0,450890,"base, final, ECO, low-power and metal SIGNOFF PASS (30, 30, 31, 30, 31 items), fast SIGNOFF OPEN (26 passed; bench, coverage, mutants, gatesim open); stand-in at 13.333 ns, own checks, GDS comparison, four cycle comparisons and views pass; 111 min, exit 0; all six DEFs byte-equal, the earlier five to release 1.3's; --release on the fast configuration SIGNOFF FAIL on the open checks; CI 28 min 9 s on d90ac32, 19 min 36 s on 2d7a6e4 and 19 min 4 s on 851cdaa"
bench-ratio,a608e19,"sign-off's bench group on every configuration, coverage and mutants of the fast RTL at 11.111 ns",,,,,,,"bench 16 of 16 at 11.111 ns on the fast RTL (release 1.4's bench: 15 of 16); base, final, ECO, low-power and metal pass at 13.333 ns on release 1.4's cycle counts; coverage 99.1/99.3 %; mutants 29/30 and 17/20, survivors 7, 100, 101, 108 alike at every port over the 12 runs"
fast-ratio-signoff,a82747b,whole sign-off of fast-t3 with the bench at 11.111 ns,0.201,0,0.084,none short,0,450890,"SIGNOFF PASS, 30 items; bench 16/16, coverage, mutants and gatesim 24/24 at 11.111 ns; record 18 of 18; 88.966 mW"
release-1.4.1,7e6ec60,make signoff from a clean checkout and --release on the fast configuration,0.201,0,0.084,none short,0,450890,"SIGNOFF PASS on base, final, ECO, low-power, metal and fast (30, 30, 31, 30, 31, 30 items); own checks (four-state reset of the fast grade at 11.111 ns with 18 cycles), GDS comparison, four cycle comparisons and views pass; 107 min, exit 0; all six DEFs byte-equal to release 1.4's; --release on the fast configuration SIGNOFF PASS"
synth-compact,uncommitted (before 38832c7),synthesis,,,,,,308089,"first form of rtl_compact/ (two free pointers, replaced before this commit): 22,312 cells, 11,214 flops, 378,244 um2 after scan; the band fixed at 46% of it with the 24 spare sets; the committed RTL: 22,246 cells, 377,401 um2 after scan"
compact-a,uncommitted (before 06a87ce),placement,,,,,,,"spare pitch 194.1 um with the earlier offsets: the spare stage stopped, a point of the band 167.1 um from a set (limit 155); pitch core width over 11.65 with centred rows: 141.5 um"
compact-b,uncommitted (before 38832c7),"whole sign-off, stopped after its netlist runs",,,,none,,,"first form of the RTL, three repair rounds: electrical failed (6 pins over the slew limit, 1.668 ns at most 1.5; one pin 229.1 fF over 209.7) on one rebuffered net; the pin-level checker did not compile alone; 71.1 mW, logic 32.94 mW"
compact-c,06a87ce,whole sign-off and own checks,0.390,0,0.052,none,0,452590,"29 passed, record failed (no row yet); five repair rounds; clock insertion delay 3.587 ns at ss over 3.5 (own check failed), 270 registers over; 70.42 mW, logic 32.26 mW"
compact-cts,06a87ce,clock tree stage on compact-c placement,,,,,,,"tree builder estimate of the latest sink: 3.138 ns at the band centre, 3.030 root above the pin, 2.926 with gate copies over at most 300 um, 3.283 with a trunk repeater, 3.524 with 12 registers a copy"
compact-d,c6bc82c,"whole sign-off, own checks and views",0.411,0,0.076,none,0,451870,"29 passed, record failed (no row yet); insertion delay 3.235 ns at ss, 1.190 at ff; every own check and 13 view checks pass; 70.35 mW, logic 32.20 mW; die 2,946,311 um2 at 1.874:1; utilization 45.69%"
compact-s1,cf2b821,whole sign-off of compact-d with --record,0.411,0,0.076,none,0,451873,"SIGNOFF PASS, 29 items, 17 figures written to runs/signoff.csv; coverage 99.2/99.3 %; mutants 29/30 and 17/20 (survivors 29, 99, 100, 107); 70.354 mW, logic 32.198 mW"
release-1.5,7d94433,make signoff from a clean checkout and --release on the compact configuration,0.411,0,0.076,none,0,451873,"SIGNOFF PASS on base, final, ECO, low-power, metal, fast and compact (30, 30, 31, 30, 31, 30, 30 items); own checks, pin-edges and bank-rule bad inputs, GDS comparison, five cycle comparisons and views pass; 147 min, exit 0; six DEFs byte-equal to release 1.4.1, compact to compact-s1; --release on the compact configuration SIGNOFF PASS; CI 22 min 23 s on 7d94433 beside the release run, 20 min 11 s on dc77606 alone"
scan-guards-a,c072b31,make signoff from a clean checkout,0.411,0,0.076,none,0,451873,"figures of the compact configuration; SIGNOFF PASS on base, final, ECO, low-power, metal, fast and compact (29, 29, 30, 29, 30, 29, 29 items; lock not applicable, no lock folder beside the clone); seven netlists and DEFs byte-equal to release 1.5; own checks, GDS comparison, pin edges, five cycle comparisons and views pass; exit 2 on bank_rules_bad (its copies kept the line memory's assertions), mended in 3e33aa4 and passed on this build; 186 min with CI beside it for 31 min"
scan-guards-b,3e33aa4,make signoff from a clean checkout (stopped during the compact derivative's sign-off),,,,,,,"SIGNOFF PASS on base, final, ECO, low-power, metal and fast (30, 30, 31, 30, 31, 30 items, lock judged); seven netlists and DEFs byte-equal to release 1.5; stopped at 06:33, the end of the session, before the compact verdict, own checks, comparisons and views"
scan-guards-c,cdc7974,make signoff from a clean checkout,0.411,0,0.076,none,0,451873,"figures of the compact configuration; exit 0; SIGNOFF PASS on base, final, ECO, low-power, metal, fast and compact (30, 30, 31, 30, 31, 30, 30 items, lock judged); seven netlists and DEFs byte-equal to release 1.5; own checks, GDS comparison, pin edges, bank_rules_bad, five cycle comparisons and views pass; 157 min with CI on cdc7974 beside it for 26 min"
