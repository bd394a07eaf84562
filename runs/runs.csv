run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
002_clock_tree,2026-12-20,92b2129+,8_cts,32.2,0.0,10.0,,,10637,first tree and repair; slow setup and fast hold; SLVT 10.2%
003_supply_drop,2026-12-20,92b2129+,final,39.1,0.0,8.9,1,0,10691,old grid (M5 5.4 um; M6 straps; M8/M9 21.6 um); flow drop 10.6% VDD and 11.1% VSS
004_global_route_overflow,2026-12-20,92b2129+,9_global_route,29.0,0.0,10.0,29,,10691,adjustment 0.25 on every layer; 29 gcell edges over capacity on the M6 rows over the SRAMs
004_global_route_overflow,2026-12-20,df59442+,9_global_route,,,,8,,,denser grid with M6 straps; stopped by the overflow check
004_global_route_overflow,2026-12-20,df59442+,9_global_route,,,,1,,,no M6 straps; incremental route after repair left one edge; stopped by the overflow check
005_routed,2026-12-20,8431ff1,8_cts,32.3,0.0,10.0,,,10637,SLVT 8.4%
005_routed,2026-12-20,8431ff1,9_global_route,36.6,0.0,9.8,0,,10686,SLVT 8.3%
005_routed,2026-12-20,8431ff1,final,46.8,0.0,8.0,0,0,10686,extracted; flow drop 2.6% per rail; sign-off func SS setup 52 ps and FF hold 8.7 ps
004_global_route_overflow,2026-12-20,8431ff1+,9_global_route,,,,2,,,netlist of ddafc55 with M2 to M5 cut by 25%; stopped by the overflow check
005_routed,2026-12-20,a3b6b55,8_cts,33.2,0.0,9.7,,,10681,netlist of ddafc55; SLVT 11.6%
005_routed,2026-12-20,a3b6b55,9_global_route,29.6,0.0,9.2,0,,10748,SLVT 11.7%
005_routed,2026-12-20,a3b6b55,final,35.2,0.0,6.7,0,0,10748,sign-off drc fails M6.W.2 and V7.M7.EN.1 at the M5 to M8 via stacks; extracted; flow drop 2.5% VDD and 2.3% VSS; sign-off func SS setup 40 ps and FF hold 1.5 ps; shift setup fails from rst_core_n
005_routed,2026-12-20,a3b6b55+,final,34.3,0.0,7.8,0,0,,hold margin 15 ps in place of 10; about 2000 more hold buffers for 1 ps; not kept
007_grid_stacks,2026-12-20,d1f41f2+,final,40.6,0.0,8.9,0,0,10671,M5 to M8 stacks cut to eight rows on the grid of run 005; flow drop 3.21% VDD and 2.97% VSS; not kept
007_grid_stacks,2026-12-20,d1f41f2+,9_global_route,,,,21,,,M8 straps of 0.8 um every 5.4 um; M6 rows along the lower SRAM edges; stopped by the overflow check
007_grid_stacks,2026-12-20,d1f41f2+,9_global_route,,,,1,,,M5 straps every 1.35 um; one M4 edge at a lower SRAM corner; stopped by the overflow check
007_grid_stacks,2026-12-20,3e052cc,final,39.4,0.0,8.5,0,0,10717,M5 straps every 1.35 um; eight-row stacks; M4 cut by 15%; flow drop 1.94% VDD and 1.85% VSS; SLVT 11.7%; sign-off drc passes and its drop is 0.27% VDD and 0.24% VSS
006_first_signoff,2026-12-20,a3b6b55,signoff,40.2,0.0,1.5,0,369,10656,whole sign-off run full1; drc fails M6.W.2 and V7.M7.EN.1 at the grid's stacks; shift setup -4867 ps from rst_core_n; 26 checks pass
008_signoff_pass,2026-12-20,3e052cc,signoff,45.2,0.0,8.7,0,0,10625,whole sign-off run full2 with the shift constraints of 90258c1; SIGNOFF PASS; drop 0.27%
009_eco_hold,2026-12-20,dc5209f+,11_eco,39.5,0.0,8.5,,0,10717,eco8: ECO hold margin 8 ps below every endpoint; nothing repaired and 11_eco.def equals 10_route.def
009_eco_hold,2026-12-20,271cb82+,11_eco,39.6,0.0,11.9,,0,10807,eco12: ECO hold margin 12 ps; 351 endpoints under it; 1215 buffers and 43 resized; not kept
009_eco_hold,2026-12-20,271cb82,11_eco,39.7,0.0,15.0,,0,10900,eco15: ECO hold margin 15 ps; 1625 endpoints under it (1601 scan inputs); 2450 buffers and 133 resized
009_eco_hold,2026-12-20,271cb82+,11_eco,39.7,0.0,19.9,,0,11174,eco20: ECO hold margin 20 ps; 5022 endpoints under it; 5701 buffers and 454 resized; not kept
009_eco_hold,2026-12-20,271cb82,final,39.6,0.0,15.0,0,0,10900,eco15 after fill; flow drop 1.94% VDD and 1.85% VSS
009_eco_hold,2026-12-20,271cb82,signoff,45.4,0.0,14.5,,,,sign-off slack electrical and clocks only (sig_timing) on the layout of eco15; frozen passes (sig_frozen)
011_closure,2026-12-20,8774750+,7_detail_place,27.6,,,,,,placement guide baseline: timing-driven placement alone; worst register-file read port +118.7 ps and write port +100.4 ps on estimates
011_closure,2026-12-20,8774750+,7_detail_place,-23.3,,,,,,region 60 18 84 60 um for MAC lane 2 during global placement; worst read port +80.6 ps and write port +58.1 ps; not kept
011_closure,2026-12-20,8774750+,7_detail_place,14.1,,,,,,region 62 24 82 62 um for MAC lane 2 during global placement; worst read port +62.7 ps and write port +40.2 ps; not kept
011_closure,2026-12-20,9de042f,signoff,45.4,0.0,14.5,0,0,10900,closure run clean1: make signoff in a fresh clone with an empty build; SIGNOFF PASS with the die-area goal; 10 of 10 own steps pass; 10_route.def equal to that of 3e052cc
012_release,2026-12-20,9de042f,signoff,45.4,0.0,14.5,0,0,10900,release run release1: signoff --release on the build of clean1; SIGNOFF PASS with 30 checks; record equal to clean1
012_release,2026-12-21,1a91acd,signoff,45.4,0.0,14.5,0,0,10900,relcheck: make signoff in a fresh clone of the release commit; SIGNOFF PASS with the record compared; 10 of 10 own steps pass; layout equal to clean1
013_release_1_1,2026-12-21,77a2d99,signoff,45.4,0.0,14.5,0,0,10900,eco1a: sign-off of the release 1.1 ECO in the working checkout; 29 passed and record failed for want of a row; 7 of 7 own steps on the ECO layout
013_release_1_1,2026-12-21,cbe47bf,signoff,45.4,0.0,14.5,0,0,10900,clean2: make signoff in a fresh clone; release 1.0 and release 1.1 SIGNOFF PASS with --record; 10 and 11 own steps pass; 6 cells added 5 removed 0 moved 38 nets rerouted
013_release_1_1,2026-12-21,cbe47bf,signoff,45.4,0.0,14.5,0,0,10900,release run rel11: signoff --release of the release 1.1 configuration on the build of clean2; SIGNOFF PASS with 30 checks and the record; nothing open
013_release_1_1,2026-12-21,b8c48ef,signoff,45.4,0.0,14.5,0,0,10900,relcheck11: make signoff in a fresh clone of the release 1.1 commit; both configurations SIGNOFF PASS with the record compared; 10 and 11 own steps pass; both layouts equal to clean2
015_release_1_2,2026-12-21,c3e214c,final,60.6,0.0,14.0,0,0,10884,release 1.1 RTL folded in and laid out afresh; die 166.32 x 124.74 um because the floorplan sized the core from the netlist; not kept
015_release_1_2,2026-12-21,5beebe2,final,50.2,0.0,15.2,0,0,10912,SRAM clock gates alone with the frozen outline; power-only sign-off 27.70 mW; macros within -10 to +7 ps of their channel flip-flops at SS
015_release_1_2,2026-12-21,c1679be,9_global_route,,,,1,,,gates of S2 to S6 merged; one M2 gcell edge 13 over 12 beside an SRAM's lower corner; M2 reserve lowered to 15%
015_release_1_2,2026-12-21,8cf3549,signoff,51.0,0.0,14.3,0,0,,power slack electrical clocks sdc constrained only: PASS; power 22.70 mW; clk_core latency 249.5 ps at SS and 149.9 ps at FF
015_release_1_2,2026-12-21,b9da5e3,9_global_route,35.6,0.0,9.7,0,,,BUFx16f and BUFx24 on the clock trunk: tree latency 242.2 to 260.6 ps at SS from 259.4 to 279.8; kept
015_release_1_2,2026-12-21,b9da5e3+,9_global_route,37.7,0.0,10.0,0,,,tree with -max_slew 25: 234.0 to 260.5 ps and 26.6 ps of skew; not kept
015_release_1_2,2026-12-21,b9da5e3+,9_global_route,36.6,0.0,9.4,2,,,tree with -sink_clustering_size 16: 260.2 to 273.6 ps and two gcell edges over capacity; not kept
015_release_1_2,2026-12-21,b45dc2c,final,39.7,0.0,14.7,0,0,11070,SRAM gates one stage above the leaf trailed their flip-flops by 22 to 30 ps at SS; hung two stages above it in the next run
015_release_1_2,2026-12-21,680147d,signoff,46.9,0.0,12.7,0,0,11070,fresh12: make signoff in a fresh clone; SIGNOFF PASS with 29 checks; power 22.66 mW; four-state reset simulation failed for want of the tie cells' models
015_release_1_2,2026-12-21,6b35915,signoff,46.9,0.0,12.7,0,0,11070,final12: make signoff in a fresh clone; SIGNOFF PASS with 30 checks and the record compared; 12 of 12 own steps pass; final DEF and GDS equal to fresh12
015_release_1_2,2026-12-21,6b35915,signoff,46.9,0.0,12.7,0,0,11070,release run rel12: signoff --release on the build of final12; SIGNOFF PASS with 30 checks and the record; nothing open
015_release_1_2,2026-12-21,1928e64,signoff,46.9,0.0,12.7,0,0,11070,relcheck12: make signoff in a fresh clone of the release commit; SIGNOFF PASS with the record compared; 12 of 12 own steps pass; layout equal to final12
016_grade_budget,2026-12-21,53d063a,signoff,-44.1,-2731.0,12.7,0,0,11070,budget12: release 1.2's layout under the grade's configuration at 909 ps (slack sdc clocks constrained exceptions); 200 setup endpoints fail in the lane sum basis products receive path and MAC products
017_release_1_3,2026-12-21,5fe6fad,signoff,88.5,0.0,14.0,0,0,11218,g1000: first layout closed at 909 ps with the two-cycle lane sum; 1.0 GHz configuration; every check passes but the record; 23.17 mW; 6275 hold buffers; skew 25.0 ps
017_release_1_3,2026-12-21,5fe6fad,signoff,38.9,0.0,14.0,0,0,11218,g1100: the same layout under the grade's configuration; six locked bench runs fail at 909 ps on crossings timed for 1.0 ns with coverage mutants and gatesim; 24.79 mW
017_release_1_3,2026-12-21,cf6e0a6,signoff,111.6,0.0,13.8,0,0,11175,r1000: layout with the clock-tree fix; SIGNOFF PASS with 29 checks; 23.13 mW; 5925 hold buffers; skew 23.4 ps; mean arrival 239.5 / 148.0 ps; recorded
017_release_1_3,2026-12-21,cf6e0a6,signoff,40.0,0.0,13.8,0,0,11175,r1100: the same layout under the grade's configuration; SIGNOFF OPEN on the listed bench coverage mutants and gatesim items only; 24.75 mW; recorded
017_release_1_3,2026-12-21,d0c25e7,signoff,111.6,0.0,13.8,0,0,11175,final13: make signoff in a fresh clone; 1.0 GHz SIGNOFF PASS with the record compared; the grade SIGNOFF OPEN on the listed bench items; 14 of 15 own steps pass (the grade's sign-off step fails on its verdict); layout equal to r1000
017_release_1_3,2026-12-21,3014c17,signoff,111.6,0.0,13.8,0,0,11175,release run rel13: signoff --release at 1.0 GHz on the build of final13; SIGNOFF PASS with 30 checks and the record; nothing open
017_release_1_3,2026-12-21,3014c17,signoff,40.0,0.0,13.8,0,0,11175,release run rel13g: signoff --release at the grade on the build of final13; SIGNOFF FAIL on bench coverage mutants and gatesim (the listed items); 26 checks pass with the lock and the record
017_release_1_3,2026-12-21,e85971e,signoff,111.6,0.0,13.8,0,0,11175,relcheck13: make signoff in a fresh clone of the release commit beside the lock; 1.0 GHz SIGNOFF PASS with 30 checks; the grade SIGNOFF OPEN on the listed bench items; 14 of 15 own steps pass; layout equal to final13
018_release_1_3_1,2026-12-21,f573c6b,signoff,111.6,0.0,13.8,0,0,11175,run r1000: whole sign-off at 1.0 GHz on release 1.3's layout rebuilt byte for byte; bench on the 1.0 ns vectors with clk_core exact; SIGNOFF PASS with 29 checks; figures written to runs/signoff.csv
018_release_1_3_1,2026-12-21,f573c6b,signoff,40.0,0.0,13.8,0,0,11175,run r1100: whole sign-off at 909 ps on the same layout; bench on the 909 ps vectors with clk_core at 909 ps exactly; 12 of 12 runs; coverage 100%; mutants 30 of 30 and 19 of 20; gatesim 24 of 24; 24.735 mW; SIGNOFF PASS with 29 checks
018_release_1_3_1,2026-12-21,f573c6b,signoff,111.6,0.0,13.8,0,0,11175,release run rel131: signoff --release at 1.0 GHz on the build of r1000; SIGNOFF PASS with 30 checks and the record; nothing open; control mutants 18 of 20 by the bench alone
018_release_1_3_1,2026-12-21,f573c6b,signoff,40.0,0.0,13.8,0,0,11175,release run rel131g: signoff --release at the grade on the same build; SIGNOFF PASS with 30 checks and the record; nothing open; control mutants 18 of 20 by the bench alone
018_release_1_3_1,2026-12-21,6a878a9,signoff,111.6,0.0,13.8,0,0,11175,final131: make signoff in a fresh clone beside the lock; layout and the 19 view files equal to release 1.3's; both configurations SIGNOFF PASS with 30 checks; 16 of 16 own steps pass; 42 min
018_release_1_3_1,2026-12-21,3320017,signoff,111.6,0.0,13.8,0,0,11175,relcheck131: make signoff in a fresh clone of the release commit beside the lock; same layout and views; both configurations SIGNOFF PASS with 30 checks; 16 of 16 own steps pass; 31 min; make ci on 99a624f 19 of 19 in 8 min 14 s
019_release_1_4,2026-12-21,d095383,signoff,-5404.7,,12.6,0,0,11175,eco14a (first release 1.4 run; scan_en free in shift with no rule for its launch on the other clock): SIGNOFF FAIL on slack; setup/shift/SS -5.40 ns from the pclk launch of scan_en to clk_core SE pins under the crossings' one-period bound; frozen 15 of 15; 0 cells added removed resized or moved; 22 nets rerouted; every other check passed
019_release_1_4,2026-12-22,b324724,signoff,111.5,0.0,13.8,0,0,11175,eco14: release 1.4 at 1.0 GHz on release 1.3.1's layout with 22 edited nets; SIGNOFF PASS with 29 checks and the record written; shift setup +833.7 ps and hold +12.6 ps with scan_en timed; 23.133 mW; IR 0.18%; control mutants 19 of 20 by the bench alone
019_release_1_4,2026-12-22,b324724,signoff,40.0,0.0,13.8,0,0,11175,eco14g: release 1.4 at the 909 ps grade on the same layout; SIGNOFF PASS with 29 checks and the record written; shift setup +742.7 ps and hold +12.6 ps; 24.735 mW; IR 0.20%; 275.03 Msps
019_release_1_4,2026-12-22,76be6cc,formal,,,,,,,proof103: make proof-mutant-103 and its three other cases; mutant 103 proved invisible in functional mode (436 s) and in test mode with release 1.4's gates (450 s); counterexamples for release 1.3.1's test mode (29 s) and for partial_valid stuck at 0 (175 s)
019_release_1_4,2026-12-22,4972625,signoff,111.5,0.0,13.8,0,0,11175,final14: make signoff SIGNOFF_FLAGS=--release in a fresh clone of the release commit beside the lock; release 1.3.1's layout byte for byte and release 1.4's equal to eco14's; 16 of 16 and 18 of 18 own steps; all four configurations SIGNOFF PASS with 30 checks and the release bars; 78 min; make ci on 4972625 25 of 25 in 15 min 53 s
020_release_1_5,2026-12-22,3036b07,flow,,,,,,,base: release 1.4's flow on the folded RTL; flow minus sign-off hold at FF up to +3.83 ps at D +7.25 at SI +10.71 at SRAM inputs with the router's extraction; scan chain wire 21452 um
020_release_1_5,2026-12-22,1f1f5ff,flow,,,,,,,r1: first layout of the release 1.5 flow; flow minus sign-off hold up to +8.08 ps at SI with the router's extraction and +0.84 ps with OpenROAD's extraction of the same layout
020_release_1_5,2026-12-22,1f1f5ff,signoff,105.9,0.0,7.9,0,0,10724,r6: working tree of 1f1f5ff without the clk_core root stage at both grades; every check passed but record (release 1.4's figures); 646 hold buffers; 22.79 and 24.36 mW; setup +44.8 ps at 909 ps; clk_core mean arrival 219.0 and 137.7 ps (14.5 ps early at SS)
020_release_1_5,2026-12-22,1f1f5ff,signoff,97.7,0.0,5.8,0,0,10724,r7: layout of 1f1f5ff with the root stage at 1.0 GHz; SIGNOFF PASS with 29 checks; figures recorded; 22.99 mW; clk_core mean arrival 239.0 and 149.2 ps; 637 hold buffers with 78 on scan inputs
020_release_1_5,2026-12-22,1f1f5ff,signoff,36.1,0.0,5.8,0,0,10724,r7 at the 909 ps grade: SIGNOFF PASS with 29 checks; figures recorded; 24.58 mW; 275.03 Msps
020_release_1_5,2026-12-22,1f1f5ff,signoff,97.7,0.0,5.8,0,0,10724,rel15 and rel15g: signoff --release at both grades on the layout of r7; SIGNOFF PASS with 30 checks each and the record compared
020_release_1_5,2026-12-22,4972625,signoff,111.5,0.0,13.8,0,0,11175,r14b: release 1.4's layout rebuilt from its release commit; slack power and clocks only; 23.13 mW by group for the before-and-after table of run 020
020_release_1_5,2026-12-22,7200cf4,signoff,97.7,0.0,5.8,0,0,10724,final15: make signoff SIGNOFF_FLAGS=--release in a fresh clone of the release commit beside the lock with empty build and home; layout byte for byte equal to r7; 23 of 23 own steps; both configurations SIGNOFF PASS with 30 checks; 58 min
020_release_1_5,2026-12-22,8cec8f8,ci,,,,,,,ci15c: make ci in a fresh clone with an empty home; 24 of 24 in 11 min 27 s (ci15b on 7200cf4: 23 of 23 in 14 min 45 s beside final15)
020_release_1_5,2026-12-22,4ec6461,mutants,,,,,,,seed2b: signoff --only mutants --seed 2 with the corner bench of tests/mutants_seed2 as an extra bench; 28 of 30 and 20 of 20 in control logic; survivors 13 and 32 listed as unobservable (seed2 on 7200cf4: 27 of 30 and 18 of 20)
020_release_1_5,2026-12-22,4ec6461,signoff,97.7,0.0,5.8,0,0,10724,rel15c and rel15d: signoff --release at both grades with the corner bench added to the configurations; same layout as r7; SIGNOFF PASS with 30 checks each; usual draw 30 of 30 and 19 of 20 in control at both grades
020_release_1_5,2026-12-22,58d0ea5,ci,,,,,,,ci15d: make ci in a fresh clone with an empty home; 28 of 28 in 10 min 59 s
021_core_reset_status,2026-12-23,388dde9,flow,36.9,0.0,6.8,0,0,10715,r17a: the mended RTL and the corrected output delays with release 1.5's flow; clk_core tree of 8 levels; sig_t1100 (slack electrical clocks at 909 ps) passed; hand-off constraints put the clk_core mean arrival at 256.9 / 160.1 ps
021_core_reset_status,2026-12-23,24f7f49,signoff,,,,0,,10716,r17b: root stage left out by the new rule (237.0 / 148.7 ps); electrical failed the port check at rx_tuser[0]; runs stopped
021_core_reset_status,2026-12-23,6b7c1c9,signoff,75.8,0.0,6.8,0,0,10718,r17c: port nets kept as buffered; SIGNOFF PASS at both grades (29 checks); 23.22 / 24.832 mW above release 1.4's; clock group 2.94 mW
021_core_reset_status,2026-12-23,730ede0,signoff,70.2,0.0,5.1,0,0,10718,r17d (trial att1): leaves at 40 ps slew; 7 levels; SIGNOFF PASS at both grades (runs recorded at 9e9be09); 22.88 / 24.459 mW; u_history_1 clock pin 11.4 ps early at FF against the 10 ps budget
021_core_reset_status,2026-12-23,2fc5458,signoff,86.1,0.0,5.4,0,0,10718,r21 on r17e: SRAM gates sized again after the leaf step; SIGNOFF PASS at both grades (29 checks); figures recorded at 626ad66; 22.85 / 24.425 mW; setup +34.4 ps at 909 ps; 728 hold buffers with 77 on scan inputs
021_core_reset_status,2026-12-23,4951906,mutants,,,,,,,m100: signoff --only mutants at 1.0 GHz with the alarm case of the core reset bench; 30 of 30 and 19 of 20 in control logic; mutant 100 caught; 103 survives as listed
021_core_reset_status,2026-12-23,626ad66,signoff,86.1,0.0,5.4,0,0,10718,final21: make signoff SIGNOFF_FLAGS=--release in a fresh clone beside the lock with empty build and home; 23 of 23 own steps; both configurations SIGNOFF PASS with 30 checks; layout byte for byte equal to r21; 51 min
021_core_reset_status,2026-12-23,23055c9,ci,,,,,,,ci21: make ci in a fresh clone with an empty home; 32 of 32 in 15 min 31 s beside final21
