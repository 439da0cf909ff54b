run,stage,mode,WNS_ps,TNS_ps,hold_ps,overflow,DRC_count,cell_area_um2,netlist
trial-lanes-8,synthesis,fast,-13,,,,,22064.3,LANES 8; matcher and reorder buffer stand-ins
trial-lanes-6,synthesis,fast,-10,,,,,17099.5,LANES 6; matcher and reorder buffer stand-ins
trial-lanes-5,synthesis,fast,-2,,,,,14479.5,LANES 5; matcher and reorder buffer stand-ins
place-1,placement,fast,-148.0,-3657.4,4.1,0.0995,,26480.9,LANES 8; RVT flops; matcher and reorder buffer stand-ins
place-1,placement,alternate,129.5,0.0,4.1,0.0995,,26480.9,LANES 8; RVT flops; matcher and reorder buffer stand-ins
place-2,placement,fast,-40.1,-425.2,5.4,0.0987,,26449.1,LANES 8; LVT flops; matcher and reorder buffer stand-ins
place-2,placement,alternate,120.7,0.0,5.4,0.0987,,26449.1,LANES 8; LVT flops; matcher and reorder buffer stand-ins
trial-whole-8,synthesis,fast,-284,,,,,24898.9,LANES 8; whole RTL
trial-whole-6,synthesis,fast,-116,,,,,19839.5,LANES 6; whole RTL
trial-whole-5,synthesis,fast,-134,,,,,17366.8,LANES 5; whole RTL
trial-whole-4,synthesis,fast,-127,,,,,14864.2,LANES 4; whole RTL
place-3,placement,fast,-162.3,-29897.2,7.7,0.0985,,30058.8,LANES 8; whole RTL
place-3,placement,alternate,115.2,0.0,7.7,0.0985,,30058.8,LANES 8; whole RTL
place-4,placement,fast,-110.4,-6330.8,5.5,0.0989,,23464.3,LANES 8; whole RTL with the smaller lane
place-4,placement,alternate,167.1,0.0,5.5,0.0989,,23464.3,LANES 8; whole RTL with the smaller lane
trial-current-8,synthesis,fast,-106,,,,,19106.1,LANES 8; RTL of place-5
trial-current-6,synthesis,fast,-106,,,,,15514.8,LANES 6; RTL of place-5
trial-current-5,synthesis,fast,-132,,,,,13852.4,LANES 5; RTL of place-5
trial-current-4,synthesis,fast,-177,,,,,12067.0,LANES 4; RTL of place-5
place-5,placement,fast,-154.0,-39942.6,5.4,0.0986,,23376.3,LANES 8; RTL snapshot after the lane rework
place-5,placement,alternate,123.5,0.0,5.4,0.0986,,23376.3,LANES 8; RTL snapshot after the lane rework
trial-full-4,synthesis,fast,-177,,,,,22014.3,LANES 4; whole RTL with the reworked lane
trial-full-5,synthesis,fast,-132,,,,,25157.4,LANES 5; whole RTL with the reworked lane
trial-full-6,synthesis,fast,-106,,,,,28177.5,LANES 6; whole RTL with the reworked lane
trial-full-8,synthesis,fast,-106,,,,,34484.1,LANES 8; whole RTL with the reworked lane
place-6,placement,fast,-97.4,-6557.1,5.7,0.0993,,,LANES 4; commit 4a8ae5b
place-6,placement,alternate,178.6,0.0,5.7,0.0993,,,LANES 4; commit 4a8ae5b
cts-1,clock tree,fast,-109.5,-1290.1,0.1,,,,LANES 4; commit 03c5cae; memory clocks on the nearest leaf net; 16937 hold buffers; estimated wires
cts-2,clock tree,fast,-0.4,-0.4,0.9,,,26206,LANES 4; commit 03c5cae; memory clocks on buffers of their own; 11599 hold buffers; estimated wires
route-1,route,fast,,,,781,2309,,LANES 4; commit 03c5cae; tree of cts-2; stopped at fill
route-2,route,fast,-37.5,-52.8,-15.6,5,37,,LANES 4; commit 03c5cae; tree of cts-2; extracted; hold at FF
route-2,route,alternate,177.4,0.0,-15.6,5,37,,LANES 4; commit 03c5cae; tree of cts-2; extracted; hold at FF
route-2,route,shift,186.5,0.0,-15.6,5,37,,LANES 4; commit 03c5cae; tree of cts-2; extracted; hold at FF
cts-3,clock tree,fast,2.4,0.0,0.7,,,26174,LANES 4; commit 03c5cae; memories clocked 20 ps early; switch gates on their ports; 11348 hold buffers; estimated wires
route-3,route,fast,-2.7,-2.7,-4.1,10,26,,LANES 4; commit 03c5cae; tree of cts-3; extracted; hold at FF; violations on the M8 and M9 supply straps only
route-3,route,alternate,162.2,0.0,-5.1,10,26,,LANES 4; commit 03c5cae; tree of cts-3; extracted; hold at FF; violations on the M8 and M9 supply straps only
route-3,route,shift,162.2,0.0,-3.6,10,26,,LANES 4; commit 03c5cae; tree of cts-3; extracted; hold at FF; violations on the M8 and M9 supply straps only
place-7,placement,fast,-33.2,-503.9,6.4,0.0993,,,LANES 4; commit 1ab396a; 81424 cells after synthesis
place-7,placement,alternate,153.8,0.0,6.4,0.0993,,,LANES 4; commit 1ab396a
route-4,placement,fast,-33.2,-503.9,6.4,,,25167,LANES 4; commit 2bc650b; ideal clocks
route-4,placement,alternate,153.8,0.0,6.4,,,25167,LANES 4; commit 2bc650b; ideal clocks
route-4,clock tree,fast,29.0,0.0,4.4,,,26321,LANES 4; commit 2bc650b; flow of route-3; 12208 hold buffers; estimated wires
route-4,route,fast,-28.0,-383.3,-26.6,7,26,,LANES 4; commit 2bc650b; extracted; hold at FF; violations on the M8 and M9 supply straps only
route-4,route,alternate,160.4,0.0,-26.6,7,26,,LANES 4; commit 2bc650b; extracted; hold at FF; violations on the M8 and M9 supply straps only
route-4,route,shift,160.4,0.0,-26.6,7,26,,LANES 4; commit 2bc650b; extracted; hold at FF; violations on the M8 and M9 supply straps only
ci-5aa00f3,placement,fast,-40.5,,4.8,,,,LANES 4; CI check of commit 5aa00f3; ideal clocks
ci-5aa00f3,placement,alternate,144.3,,4.8,,,,LANES 4; CI check of commit 5aa00f3; ideal clocks
ci-5aa00f3,route,fast,-176.1,-871.6,-20.1,,0,,"LANES 4; CI check of commit 5aa00f3; extracted; setup at SS, hold at FF"
ci-5aa00f3,route,alternate,101.4,0.0,-20.1,,0,,"LANES 4; CI check of commit 5aa00f3; extracted; setup at SS, hold at FF"
ci-5aa00f3,route,shift,143.1,0.0,-20.1,,0,,"LANES 4; CI check of commit 5aa00f3; extracted; setup at SS, hold at FF"
route-5,route,fast,9.0,0.0,2.1,13,0,,LANES 4; RTL of 7148456; switch's own sinks on the ports; routed repair from -175.3 setup and -21.2 hold; skew 108.1 ps and insertion 373.4 ps at SS
route-6,route,fast,2.8,0.0,2.0,27,0,,LANES 4; RTL 2997fda; memories at the mean; skew 65.2 ps and insertion 348.0 ps at SS
route-7,route,fast,3.2,0.0,5.1,24,0,,LANES 4; commit a18454e; memories on BUFx12f; skew 60.4 ps and insertion 339.3 ps at SS
route-8,route,fast,1.3,0.0,5.1,11,0,,LANES 4; commit cff031a; builder skew bound 30 ps; skew 48.2 ps and insertion 341.1 ps at SS
route-9,route,fast,10.9,0.0,5.1,,0,,LANES 4; commit e602cd4; RTL e0e7037; skew 58.9 ps and insertion 376.7 ps at SS; signoff-1 ran on it
signoff-1,signoff,all,,,,,0,,LANES 4; whole run on route-9; slack 72 of 72 pass; structure and ir fail; IR 4.34% VDD 4.36% VSS
route-10,route,fast,8.8,0.0,5.0,145,0,,LANES 4; scan outputs' tie buffers removed; skew 60.3 ps and insertion 359.6 ps at SS
route-11,placement,fast,-103.7,,6.9,,,,LANES 4; commit 2e5208f; ideal clocks
route-11,route,fast,10.2,0.0,5.1,126,0,,LANES 4; commit 2e5208f; extracted; skew 48.9 ps and insertion 346.6 ps at SS; hold at FF
route-11,route,alternate,146.3,0.0,5.1,,0,,LANES 4; commit 2e5208f; extracted
route-11,route,shift,214.5,0.0,5.1,,0,,LANES 4; commit 2e5208f; extracted
route-12,route,fast,10.1,0.0,5.2,152,0,,LANES 4; M5 straps at 1.35 um over the memories (not kept); IR 4.21% VDD and VSS within 3%; skew 43.5 ps at SS
route-13,placement,fast,-8.2,,7.4,,,,LANES 4; commit 2b68087; ideal clocks
route-13,route,fast,5.9,0.0,2.7,268,0,,LANES 4; commit 2b68087; M5 straps at 1.35 um over the memories' supply pins; extracted; hold at FF one corner a session; skew 38.9 ps and insertion 337.7 ps at SS; IR 2.44%
route-13,route,alternate,152.6,0.0,2.7,268,0,,LANES 4; commit 2b68087; extracted
route-13,route,shift,216.1,0.0,5.0,268,0,,LANES 4; commit 2b68087; extracted
gr-1,placement,fast,-32.8,-460.8,6.8,67,,,LANES 4; route-13's netlist; east setback 8.5 um; overflow at global route after the clock tree (72 by GRT-9010)
gr-2,placement,fast,10.1,0.0,4.9,75,,,LANES 4; route-13's netlist; gr-1 with the placer on the router's layers and reserves; overflow at global route after the clock tree (92 by GRT-9010)
route-14,placement,fast,-7.0,-10.8,7.7,,,,LANES 4; route-13's netlist; commits b7414c7 6ec7c48 7a10bb9; ideal clocks
route-14,route,fast,12.1,0.0,9.7,48,0,16475.8,LANES 4; route-13's netlist; commits b7414c7 6ec7c48 7a10bb9; extracted; hold at FF one corner a session; 53 edges by GRT-9010; 2218 routed hold buffers; skew 51.0 ps and insertion 364.1 ps at SS; IR 2.44%
route-14,route,alternate,184.9,0.0,9.0,48,0,,LANES 4; route-13's netlist; commits b7414c7 6ec7c48 7a10bb9; extracted
route-14,route,shift,211.9,0.0,12.0,48,0,,LANES 4; route-13's netlist; commits b7414c7 6ec7c48 7a10bb9; extracted
route-14,signoff,all,16.9,,7.1,,,,LANES 4; route-13's netlist; --only slack: 72 of 72 with hold at FF worst at u_rob.g_ram[0] wd_in[147]; --only power and ir before -all_gains: 2.38% VDD and 2.44% VSS
hold-15,route,fast,9.8,0.0,8.5,48,0,16507.2,LANES 4; route-14's routed layout with 15 ps of routed hold margin (not kept); extracted; hold at FF one corner a session; 2634 routed hold buffers
route-15,placement,fast,-46.3,-664.5,,,,,LANES 4; commit b393430 (next-page entry); ideal clocks
route-15,route,fast,10.9,0.0,4.2,3,0,,LANES 4; commit b393430; flow's extraction; skew 78.8 ps and insertion 404.6 ps at SS (seven memory buffers on one BUFx4)
route-16,placement,fast,-46.3,-664.5,,,,,LANES 4; commit 1b0b673; ideal clocks
route-16,route,fast,12.4,0.0,3.2,25,0,,LANES 4; commit 1b0b673; flow's extraction; hold at FF one corner a session; skew 61.4 ps and insertion 377.4 ps at SS; SLVT 6.2%
route-16,route,alternate,172.9,0.0,3.2,25,0,,LANES 4; commit 1b0b673; flow's extraction; insertion 379.5 ps at SS
route-16,route,shift,186.9,0.0,3.1,25,0,,LANES 4; commit 1b0b673; flow's extraction
gr-3,route,fast,9.7,0.0,-4.0,14,0,,LANES 4; RTL of 739ecf1; placer changes; south memories 15 um from the east edge; extracted; hold at FF one corner a session; skew 65.1 ps and insertion 374.4 ps at SS
ci-h5-3,route,fast,22.5,0.0,12.1,3,0,,LANES 4; CI run of 739ecf1 with the south memories 8.5 um from the east edge; extracted; hold at FF one corner a session; skew 78.4 ps and insertion 404.2 ps at SS; clock-tree check fails
eco-h7-2,route,fast,12.0,0.0,12.1,25,0,,LANES 4; commit 58fcc41 on route-16's routing; memory clocks corrected on extracted wires and hold repaired again at FF alone; skew 56.6 ps and insertion 379.6 ps at SS
route-17,route,fast,12.0,0.0,12.1,25,0,,LANES 4; commit e3324c2 rebuilt from empty by the CI rehearsal (1216 s); flow's extraction; skew 56.6 ps and insertion 377.5/379.6 ps at SS; SLVT 6.1% of 109522 cells
route-17,sign-off,all,17.0,0.0,6.8,,,,"LANES 4; commit e3324c2; signoff --only slack,electrical,power,ir: slack 72 of 72; IR 2.44% VDD and 2.25% VSS"
record-17,sign-off,all,17.0,0.0,6.8,,,16863.2,"LANES 4; route-17 rebuilt from synthesis (final DEF equal to so-route17's); signoff --only bench,size,placement,slack,power,routing --record; 83770 cells; 273.7 mW; figures in runs/signoff.csv"
handoff-3,hand-off,all,12.0,,12.1,,,,LANES 4; route-17; make handoff-views and handoff-check; six models renewed (215c775); every view check passes after the routed reports were made a prerequisite (511e3b2)
mut-main,function,all,,,,,,,"commit 04c9bec plus the extra bench; signoff --only bench,coverage,mutants --record: bench 17 of 17; coverage 98.9% lines and branches; mutants 28 of 30 (90.0% by the design's bench alone) and 20 of 20; survivors pfe_fetch.sv:417 and pfe_xbar.sv:198"
signoff-3,signoff,all,,,,25,0,,LANES 4; make signoff of d42d00b on route-17 rebuilt from empty; sign-off command ended by the machine for want of memory during the port audit: no verdict; every ended check passes (slack 72 of 72; IR 2.43% VDD 2.24% VSS); own checks pass
ci-0ab9257,placement,fast,22.6,0.0,18.6,,,,LANES 4; CI rehearsal of commit 0ab9257 (route-18): floorplan check fails on its chain trace (6 of 16 chains whole); mended in 46b87c1
route-18,placement,fast,22.6,0.0,18.6,,,,LANES 4; commit 17883c5; setup repair at placement; ideal clocks; alternate +182.4 ps
route-18,route,fast,3.9,0.0,12.1,11,0,,LANES 4; commit 17883c5; flow's extraction; setup at SS and hold at FF; skew 56.8 ps and insertion 368.5/368.2 ps at SS; SLVT 6.0% of 109817 cells
record-18,sign-off,all,9.5,0.0,8.3,,,16872.9,"LANES 4; route-18; signoff --only bench,size,placement,slack,power,routing --record; 271.7 mW; figures in runs/signoff.csv"
handoff-4,hand-off,all,3.9,,12.1,,,,LANES 4; route-18; make handoff-views handoff-check; six models renewed (7320cbb); every view check passes
mut-room,function,fast,,,,,,,commit 46b87c1 with move stuck at 0 in the update of buffer_room (pfe_lane.sv:671); make bench-incompressible fails at 5.17 bytes per cycle per lane against 7.2
ci-a8d7245,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of commit a8d7245 (route-18) from a fresh clone with an empty HOME: every step passes in 1058 s
signoff-4,signoff,all,9.5,0.0,8.3,11,0,16872.9,"LANES 4; make signoff SIGNOFF_FLAGS=--release of 0ab9257 on route-18 rebuilt from empty; SIGNOFF FAIL on record alone (4 port audit figures missing from runs/signoff.csv; added in 1a6a0ad); 29 checks pass, port audit whole for the first time; IR 2.43% VDD 2.24% VSS; 271.7 mW; every own check passes"
ci-15e9677,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of main at commit 15e9677 (route-18) from a fresh clone with an empty HOME: every step passes in 975 s
signoff-5,signoff,all,9.5,0.0,8.3,11,0,16872.9,LANES 4; make signoff SIGNOFF_FLAGS=--release of ad12cbb (release 1.0) on route-18 rebuilt from empty (final DEF MD5 ed3ee612 as route-18); SIGNOFF PASS with 30 checks and nothing pending; record 25 of 25; IR 2.43% VDD 2.24% VSS; 271.7 mW; every own check passes
handoff-5,hand-off,all,3.9,,12.1,,,,LANES 4; route-18 in the build of signoff-5 (ad12cbb); make handoff-check with all six models timed in a parent (8f1f3f9) and the GDS and netlist checks (fdc1848): FAIL on three FF setup comparisons (model pessimistic by 5.03 to 5.84 ps against a 5 ps tolerance; output pin capacitance counted twice); every other view check and every bad input pass
capx,hand-off,fast,,,,,,,route-18 (build of signoff-5); copy of kerava_pfe_fast_ff.lib with every output pin capacitance set to 0 in the parent of make handoff-check: setup 412.85 ps against the flat 413.69 ps (-0.84; -5.73 with the capacitance); not committed
handoff-6,hand-off,all,3.9,,12.1,,,,LANES 4; route-18 in the build of signoff-5; scripts of 4a338a0 (output pin capacitance of the models set to 0); every view check passes: model against flat within 0.95 ps on setup and 1.93 ps on hold in all six models; every bad input fails
rebuilt-6,signoff,all,,,,,,,"LANES 4; signoff run --only rebuilt,lock with the models of 4a338a0 on the build of signoff-5: rebuilt 7 of 7 and lock 2 of 2 (SIGNOFF PARTIAL as --only gives)"
ci-419e1f9,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of main at commit 419e1f9 (route-18) from a fresh clone with an empty HOME: every step passes in 948 s
ci-9526cbf,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of main at commit 9526cbf (route-18; models of 4a338a0) from a fresh clone with an empty HOME: every step passes in 922 s
signoff-6,signoff,all,9.5,0.0,8.3,11,0,16872.9,LANES 4; make signoff SIGNOFF_FLAGS=--release on a clean checkout of 01acf48 (release 1.0.1; models of 4a338a0); route-18 rebuilt (DEF MD5 ed3ee612); SIGNOFF PASS with 30 checks and nothing pending; record 25 of 25; IR 2.43% VDD 2.24% VSS; 271.7 mW; every own check passes; figures equal to signoff-5
handoff-7,hand-off,all,3.9,,12.1,,,,"LANES 4; make handoff-check and handoff-check-fails in the build of signoff-6; every view check passes, figures equal to handoff-6"
ci-0d66057,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of main at commit 0d66057 (release 1.0.1 records) from a fresh clone with an empty HOME: every step passes in 903 s
eco-1,eco,fast,3.9,0.0,12.1,,0,,"LANES 4; make eco-layout at 317084b: the lane-guard ECO on route-18's final database (3 cells added, 9 nets rerouted); flow's extraction: every mode and corner as route-18 except alternate setup at SS +152.7 ps (+153.3); DEF MD5 6f9383e4 on two runs"
lg-logic,signoff,all,,,,,,,LANES 4; signoff --only equiv rtl frozen structure goals on eco-1: frozen 6 of 6 (cells_added 3 removed 0 resized 0 moved 0 nets_rerouted 9); equiv and rtl 6 of 6 against the patched copy; structure 7 of 7
lg-record,signoff,all,9.5,0.0,8.3,,,16873.1,LANES 4; signoff --only bench size placement slack power routing --record on eco-1 and the patched copy: 19 figures written for kerava_pfe-lane_guard; slack 72 of 72; 271.7 mW; 83714 synthesized cells
eco-own-1,eco,all,3.9,0.0,12.1,,0,,LANES 4; make eco-own-checks on eco-1: every own check passes (skew 56.8/47.3 ps; insertion 368.5/368.2 ps; SLVT 6.0% of 109820 cells; 16 scan chains; clock switch; four-state reset; equivalence with its failing case; the new run fails on the frozen RTL)
eco-handoff-1,hand-off,all,,,,,,,LANES 4; make handoff-views on eco-1: abstract equal to route-18's; models up to 0.88 ps from release 1.0.1's (rdat_data[441] hold constraint -86.17 to -87.04 ps at SS); rebuilt 7 of 7 for each configuration on its own build (rebuilt-base and rebuilt-eco)
signoff-7,signoff,all,9.5,0.0,8.3,11,0,16873.1,LANES 4; make signoff SIGNOFF_FLAGS=--release on a clean checkout of 54436f1 (release 1.1); route-18 rebuilt (DEF MD5 ed3ee612) and the lane-guard ECO applied (DEF MD5 6f9383e4); SIGNOFF PASS with 31 checks and nothing pending; frozen 6 of 6 (3 cells added; 9 nets rerouted); record 25 of 25; every own check passes; figures equal to signoff-6
handoff-8,hand-off,all,3.9,,12.1,,,,LANES 4; make handoff-check and handoff-check-fails in the build of signoff-7 (ECO's views); first attempt failed 6 constraints comparisons on missing routed reports (fixed in 7ecf19b); after make eco-routed every check passes; models within 0.96 ps on setup and 1.93 ps optimistic on hold
ci-7ecf19b,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of main at commit 7ecf19b from a fresh clone with an empty HOME: FAIL in 1852 s; eco-routed raced eco-equiv on a stage stamp (fixed in a2a4424); every other step passed
ci-a2a4424,route,fast,3.9,0.0,12.1,11,0,,LANES 4; CI rehearsal of main at commit a2a4424 from a fresh clone with an empty HOME: every step passes in 2188 s (eco-function 2184 s); shared the machine with signoff-7's own checks for its first 15 minutes
before-6400,signoff,fast,-76.8,-35470.0,8.3,11,0,16873.1,LANES 4; release 1.1's layout (lane-guard ECO on route-18) timed by sign-off's slack check with the DDR5-6400 grade's configuration (MCLK 0.625 ns); 1705 of 53728 endpoints miss setup in fast mode at SS; 11 stg_ outputs miss by up to 33.8 ps; hold +8.3 ps at FF
grade-1,route,fast,3.2,0.0,12.1,70,0,,LANES 4; DDR5-6400 grade from the patched copy's netlist with the DDR5-5600 settings; placed -67.4 ps on one endpoint; flow's extraction; sign-off's slack (g1-slack) +14.3 ps setup and +8.8 ps hold; SLVT 8.4%; every own check passes; its hand-off check handoff-9 fails (models 48.9 to 68.2 ps optimistic on hold: req_ input buffers up to 127 um from their pins)
grade-2,cts,fast,,,,,,,LANES 4; grade-1 with set_dont_touch on the input buffers; the repair put new buffers between the pins and them (up to 127 um away); stopped after the clock tree
grade-3,route,fast,0.5,0.0,-5.8,,0,,LANES 4; grade-1 with a buffer of its own at every port (tools/port_buffers.tcl); farthest first cell of an input 27.6 um; hold fails in shift mode (-5.8 ps at FF and -3.0 ps at SS) on scan_en to the nearest scan enables
grade-4,route,fast,0.5,0.0,12.1,,0,,LANES 4; grade-3 with the scan enable timed in the routed hold repair; every routed check passes; sign-off's slack (g4-slack) +9.8 ps setup and +7.1 ps hold; handoff-10 fails the model comparison on hold by 8.45 to 9.11 ps at SS (req_valid's buffer 21.8 um from its pin)
grade-5,route,fast,5.5,0.0,12.1,44,0,16928.2,LANES 4; grade-4 with input buffers more than 5 um from their pins moved back after the placed repair (72); every routed check and every own check passes; sign-off (g5-record) +9.7 ps setup and +7.6 ps hold; IR 2.64% VDD and 2.53% VSS; 304.9 mW; handoff-11 passes (models within 3.27 ps on hold and 1.99 ps on setup)
signoff-8,signoff,all,14.3,0.0,8.8,70,0,16925,"LANES 4; signoff run --record on grade-1's layout (commit 7c6f342, not a release run); 27 checks pass; power failed on the workload's 0.714 ns clock (fixed in 3d84fc3) and ir on the missing power; port audit passes (clocks 15 of 15, sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3)"
signoff-9,signoff,all,9.7,0.0,7.6,44,0,16928.2,"LANES 4; make signoff SIGNOFF_FLAGS=--release on a clean checkout of 8725171 (release 1.2, the DDR5-6400 grade); route-18 and the lane-guard ECO rebuilt with final DEF MD5s ed3ee612 and 6f9383e4; the grade's final DEF equal to grade-5's (MD5 0d2d2cbe); SIGNOFF PASS with 30 checks; record 25 of 25; every own check passes; IR 2.64% VDD and 2.53% VSS; 304.9 mW"
ci-e7906ca,route,fast,5.5,0.0,12.1,44,0,,LANES 4; CI rehearsal of main at commit e7906ca from a fresh clone with an empty HOME: every step passes in 1378 s (eco-function 1374 s; grade 520 s); shared the machine with signoff-9's port audit
handoff-12,hand-off,all,5.5,,12.1,,,,LANES 4; make handoff-check-6400 and handoff-check-fails-6400 in the build of signoff-9 (release 1.2); every view check passes with handoff-11's figures (models within 1.99 ps on setup and 3.27 ps optimistic on hold; constraints within 0.00 ps); every bad input fails
ocv-6,route,fast,14.1,0.0,12.1,,0,,"LANES 4; RTL of edc485f; skew and insertion measured with the OCV derates: memories aim 10 ps early, four routed trim rounds; 376.6 / 375.7 ps insertion, 60.0 ps skew (DDR5-6400: 376.5 / 378.5 ps, 58.6 ps, setup +10.4 ps, hold +8.2 ps)"
trial-1,route,fast,15.4,0.0,12.1,54,0,17018.3,"LANES 4; commit 7aff6e8, the repaired sources, DDR5-5600; skew 44.5 ps and insertion 352.8 / 357.3 ps with OCV; die 41,573 um2 over the 41,450 um2 limit; sign-off checks of rec-5600 pass (setup +21.7 ps, hold +5.5 ps, 271.9 mW)"
trial-1-6400,route,fast,17.2,0.0,12.0,25,0,,"LANES 4; commit 7aff6e8, DDR5-6400 from trial-1's netlist; skew 36.0 ps; insertion 377.5 / 380.9 ps with OCV, alternate mode 0.9 ps over its limit; die as trial-1"
trial-2,route,fast,6.7,0.0,12.1,29,0,,"LANES 4; commit ea22ce7, the lane's whole-length checks from its own counts, DDR5-5600; cells 12,993.8 um2 at the floorplan, die 41,418 um2; placed setup +0.8 ps; skew with OCV 73.1 ps at SS and 62.8 ps at FF over the 60 ps limit; insertion 371.0 ps"
trial-2-6400,route,fast,3.6,0.0,12.0,24,0,,"LANES 4; commit ea22ce7, DDR5-6400 from trial-2's netlist; skew 57.5 ps and insertion 372.1 / 371.0 ps with OCV"
ci-51c2a8c,route,fast,6.7,0.0,12.1,29,0,,"LANES 4; CI rehearsal of main at commit 51c2a8c from a fresh clone with an empty HOME: all 14 steps pass in 1868 s (function with mutants 1605 s, tests 961 s, grade 808 s); shared the machine with another rehearsal"
trial-3,route,fast,6.6,0.0,3.0,32,0,,"LANES 4; trial-2's netlist (ea22ce7), DDR5-5600; memories hung on tree buffers 35 ps early and padded to their aim, no routed memory move within half a pad; skew with OCV 72.4 ps at SS and 60.6 ps at FF; insertion 374.8 ps"
trial-4,route,fast,10.6,0.0,12.1,27,0,,"LANES 4; trial-3 with no tree cell driving another over 100 um away; skew 59.5 ps at SS and 60.6 ps at FF; insertion 361.7 ps"
trial-5,route,fast,6.6,0.0,11.8,41,0,,"LANES 4; trial-3 with a trunk buffer for each tree's memories; memories 318.7 to 333.8 ps at SS; skew 57.7 ps at SS and 61.7 ps at FF; insertion 362.6 ps; a scratch run of its clock tree stage measured the trunk's delays, and a scratch run of a routed trim that moved late leaves up took the latest register from 364.9 to 490.5 ps"
trial-6,route,fast,7.2,0.0,12.1,41,0,,"LANES 4; commit 5e4aab3 on main, DDR5-5600; trial-5 with the routed trim of the registers' leaf buffers (83 pads); skew with OCV 48.2 ps at SS and 57.8 ps at FF; insertion 362.6 ps; the same figures as the trim's scratch run on trial-5's routed layout"
trial-6-6400,route,fast,18.2,0.0,12.1,28,0,,"LANES 4; 5e4aab3's flow, DDR5-6400 from trial-2's netlist; skew 46.7 ps at SS and 48.8 ps at FF; insertion 383.7 / 381.9 ps, over 380"
signoff-10,signoff,fast,12.9,,8.0,41,0,16799.3,"LANES 4; whole sign-off run of trial-6 (5e4aab3, DDR5-5600) at the normal bars with --record, on a clean clone of faead1e: SIGNOFF FAIL, 27 checks pass; gatesim fails 24 of 24 (reset contract from the all-ones start and random start 2); clocks fails on clock slew at TT, 67.2 ps against 60 at 13 of 25,231 register clock pins in lane 3; power 271.3 mW; every own check passes"
ci-faead1e,route,fast,7.2,0.0,12.1,41,0,,"LANES 4; CI rehearsal of main at commit faead1e from a fresh clone with an empty HOME: all 14 steps pass in 1594 s (function 1457 s, tests 921 s, early 812 s, final 713 s, grade 628 s); shared the machine with the layout build of a sign-off run"
switch-reset-1,rtl,fast,,,,,,,"LANES 4; clock-switch test with rst_n dropped for two LCLK periods over switches and a power-up with mclk_on set, on the RTL of commit 1496b4c: CLOCK SWITCH FAIL, 5 of 323 resets miss the control outputs' reset values"
switch-reset-2,rtl,fast,,,,,,,"LANES 4; the same test on the RTL with the control outputs gated by the core reset: CLOCK SWITCH PASS, 0 of 323 resets missed, shortest phase 0.357 ns (0.313 ns at 0.625 ns)"
gatesim-1,signoff,fast,,,,,,,"LANES 4; signoff run --only gatesim on the DDR5-5600 layout of commit 49e77d1 (control outputs gated by the core reset): 22 of 24 items pass; the reset test fails on both netlists from every start, no beat launched between rst_n falling and rdat_flush rising"
switch-reset-3,rtl,fast,,,,,,,"LANES 4; the clock-switch test on the RTL whose control outputs are held from the first LCLK edge in reset until the core reset's release: CLOCK SWITCH PASS, 0 of 323 resets missed, shortest phase 0.357 ns (0.313 ns at 0.625 ns)"
clocks-1,signoff,fast,,,,,,,"LANES 4; signoff run --only clocks on the DDR5-5600 layout of commit 49e77d1: clock slew at TT at most 43.7 ps at register clock pins (55.6 ps at SS)"
trial-7,route,fast,5.8,0.0,9.7,,0,,"LANES 4; commit 49e77d1's netlist, DDR5-5600, with the clock tree's wire between two cells bounded at 100 um; skew 48.8 ps at SS and 42.4 ps at FF; insertion 387.9 ps, over 380; not kept"
trial-7-6400,route,fast,14.0,0.0,12.1,,0,,"LANES 4; commit 49e77d1's netlist, DDR5-6400, with the same bound; skew 47.3 ps at SS and 42.7 ps at FF; insertion 377.8 ps"
trial-8-6400-bound,route,fast,,,,,20,,"LANES 4; commit 86280c6's netlist, DDR5-6400, with the same bound; 20 router violations; insertion 420.5 ps at SS; the bound is not kept"
trial-8,route,fast,4.2,0.0,12.1,,0,,"LANES 4; commit 86280c6 on main, DDR5-5600; skew with OCV 48.2 ps at SS and 43.5 ps at FF; insertion 370.2 ps (372.5 ps alternate)"
trial-8-6400,route,fast,8.5,0.0,12.1,,0,,"LANES 4; commit 86280c6 on main, DDR5-6400; skew with OCV 37.3 ps at SS (34.7 ps on the core clock) and 40.6 ps at FF; insertion 355.6 ps (355.0 ps alternate)"
signoff-11,signoff,fast,,,,,,,"LANES 4; make signoff with --record on a clean clone of f922109 (trial-8), stopped after 1432 s when the machine ran out of memory; 20 checks passed (bench 17/17, slack 72/72, electrical 19/19, rebuilt 7/7, equiv, rtl, lvs, power, coverage); crossings failed on 11 unlisted crossings from the control ports' hold; clock-switch-netlist failed at power-up; no figures written"
ci-cb1fc84,route,fast,4.2,0.0,12.1,,0,,"LANES 4; CI rehearsal of main at commit cb1fc84 from a fresh clone with an empty HOME: all 14 steps pass in 1232 s (function 1111 s, final 717 s, grade 629 s); both grades' final DEFs equal main's trial-8 and trial-8-6400 byte for byte; later commits change only README, doc/, runs/"
bench-1,rtl,fast,,,,,,,"LANES 4; signoff run --only bench on the RTL of commit 4092118 (control outputs held from the first LCLK edge in reset): 17 of 17 items pass, workload 310 lines per 1,000 cycles, head fill latency 4, 5 and 6 cycles, 7.63 bytes a cycle incompressible"
part-2,signoff,fast,,,,,,,"LANES 4; signoff run --only crossings,gatesim,clocks on trial-8 (commit 86280c6's layout, rebuilt byte for byte at cb1fc84): crossings 14 of 14, gatesim 24 of 24 (every test on the synthesized and final netlists from three random starts and all ones)"
rec64,signoff,fast,,,,,,,"LANES 4; signoff run of the DDR5-6400 configuration with --only size,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions,gatesim --record on trial-8-6400: size, placement, electrical 19 of 19, slack 72 of 72, power, routing 6 of 6 and gatesim 24 of 24 pass; the port audits had not ended when this record was written"
rec56,signoff,fast,,,,,,,"LANES 4; signoff run with --only size,placement,routing,power,slack,electrical,sdc,constrained,exceptions --record on trial-8: size, placement, power, routing 6 of 6, electrical 19 of 19 and slack 72 of 72 pass; its port audits, and part-2's clocks check, had not ended at the end of the session, so no figure was written to runs/signoff.csv"
rec56b,signoff,all,13.7,,6.6,,0,16820.2,"LANES 4; signoff run with --only size,placement,routing,power,slack,electrical,sdc,constrained,exceptions --record at -j 7 on trial-8 (commit 86280c6's layout, rebuilt byte for byte), from a clean clone of 83c3101: all 9 checks pass in 3,257 s (slack 72 of 72, electrical 19 of 19, routing 6 of 6, exceptions 3 of 3, constrained 26 of 26, sdc 34 of 34); 13 figures written to runs/signoff.csv (excepted endpoints 108 to 145, exceptions 13 to 14, die 41,263 um2, power 271.8 mW, setup +13.7 ps, hold +6.6 ps)"
handoff-13,handoff,all,,,,,,,"LANES 4; make handoff-check and handoff-check-6400 on trial-8 and trial-8-6400 in a clean clone of 83c3101: abstract, GDS, netlist and constraints checks pass; model comparison fails in alternate mode in both grades (setup +275.17 and +190.68 ps, +260.92 and +171.18 ps: the models' arcs at the control ports came from the LCLK hold flop alone) and in every mode of DDR5-5600 (hold +14.6 to +24.8 ps, setup +5.9 to +8.3 ps: 9.0 fF of wire on req_valid's pin, 33.1 fF on req_data[92]); every bad input fails"
handoff-14,handoff,all,,,,,,,"LANES 4; the same on the same layouts with flow/handoff_model.tcl leaving the hold flop's paths out of the alternate-mode models: DDR5-6400 passes all 12 model comparisons (alternate setup -0.37 and -0.38 ps); DDR5-5600 alternate setup +4.71 ps, hold misses as in handoff-13"
trial-9,route,all,7.0,0.0,3.4,,0,,"LANES 4; DDR5-5600 layout of the netlist of 86280c6 with input buffers at their pins and the scan enable's routed hold repair (the DDR5-6400 grade's settings, now both grades'): 69 input buffers moved back; placed setup +11.7 ps; routed setup +7.0 ps SS, hold +3.9 ps FF fast and +3.4 ps alternate (rdat_data[110]); skew 47.2/47.8 ps, insertion 371.4 ps fast and 373.4 ps alternate at SS with OCV; SLVT 6.2% of 108,577 cells; router 0 violations; final DEF MD5 2af717ad; trial-8-6400 rebuilt from the same settings with its DEF unchanged (08871e94)"
t9-slack,signoff,all,4.5,,8.6,,,,"LANES 4; signoff run --only slack on trial-9: 72 of 72 pass, setup +4.5 ps in fast mode at SS, hold +8.6 ps at FF"
handoff-15,handoff,all,,,,,,,"LANES 4; make handoff-check and handoff-check-fails on trial-9: hold within 1.10 ps in every mode; setup passes at SS in fast and alternate mode (+4.59, +3.94 ps) and fails at FF and in shift mode (+5.95 to +8.65 ps on rdreq_valid: the parent's capture register takes 5.89 ps of setup with the model against 13.61 ps flat); every bad input fails, and handoff-check-fails-6400 too"
rec56c,signoff,all,4.5,,8.6,,0,16774.6,"LANES 4; signoff run with --only size,placement,routing,power,slack --record at -j 6 on trial-9: all 5 pass in 899 s (slack 72 of 72, routing 6 of 6); 9 figures renewed in runs/signoff.csv (cell area 16,774.6 um2, wire 1.126e6 um, power 272.0 mW, setup +4.5 ps, hold +8.6 ps); the port audit figures stand from rec56b on trial-8's identical netlist and constraints"
rec64b,signoff,all,12.5,,6.7,,0,16851.7,"LANES 4; signoff run of the DDR5-6400 configuration with --only size,placement,routing,power,slack,electrical,sdc,constrained,exceptions --record at -j 6 on trial-8-6400, from a clean clone of 83c3101: all 9 pass in 6,923 s (slack 72 of 72, electrical 19 of 19, routing 6 of 6, exceptions 3 of 3, constrained 26 of 26, sdc 34 of 34); 13 figures written to runs/signoff.csv (excepted endpoints 66 to 145, exceptions 13 to 14, power 305.4 mW, setup +12.5 ps, hold +6.7 ps)"
ci-7bc8d28,ci,all,,,,,,,"LANES 4; CI rehearsal: .ci/run on a fresh clone of 7bc8d28 with an empty HOME and an empty build folder, beside signoff-12's later checks: all 14 steps pass in 939 s (function 804 s, final 674 s); both grades' final DEFs equal trial-9's and trial-8-6400's byte for byte (2af717ad, 08871e94)"
signoff-12,signoff,all,4.5,0.0,8.6,,0,16774.6,"LANES 4; make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release (release 1.3, DDR5-5600) on a clean clone of main, built from empty at d45a670 (trial-9 DEF 2af717ad, trial-8-6400 DEF 08871e94) and brought to c7ac504 (records only); SIGNOFF PASS with 30 checks in 3,634 s, nothing pending; record 25 of 25; every own check passes; IR 2.42% VDD, 2.24% VSS; 272.0 mW; clock slew at TT 52.5 ps; coverage 99.0%/99.1%; mutants 90%/100%"
handoff-16,handoff,all,,,,,,,"LANES 4; make handoff-check in signoff-12's build (trial-9 rebuilt from empty): the same figures as handoff-15, hold within 1.10 ps, setup up to +8.65 ps at FF and in shift mode (4 of 12 model comparisons fail)"
signoff-13,signoff,all,12.5,0.0,6.7,,0,16851.7,"LANES 4; make signoff-6400 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release (release 1.4, DDR5-6400) in signoff-12's clone, brought to 7bc8d28 (records only), started as signoff-12's own checks began; SIGNOFF PASS with 30 checks in 4,031 s, nothing open; record 25 of 25; every own check passes, grade-clock-switch too; IR 2.64% VDD, 2.44% VSS; 305.4 mW; clock slew at TT 42.3 ps; coverage 99.0%/99.1%; mutants 90%/100%"
cs-tm-1,rtl,all,,,,,,,"LANES 4; the clock-switch test with its new test-mode reset cases on the RTL of 5b6d2dc (control ports' hold off while test_mode is high): CLOCK SWITCH FAIL at MCLK 0.714 ns (7 of 65 resets after test_mode rose miss: req_ready 1 and rdat_flush 0 at 1.999 ns after rst_n fell; 7 of 388 reset checks miss) and at 0.625 ns (6 of 65, 6 of 388); the power-up with test_mode high fails at both (rdat_flush 0 at 1.999 ns, 1 of 1)"
cs-tm-2,rtl,all,,,,,,,"LANES 4; the same test on the mended RTL (hold off in scan shift alone, gate u_clock_switch.u_port_hold): CLOCK SWITCH PASS at MCLK 0.714 ns and 0.625 ns, 0 of 388 reset checks miss, 65 resets after test_mode rose; the power-up with test_mode high passes at both (0 of 1); shortest phase 0.357 ns (0.313 ns), longest switch 6.64 (6.38) LCLK cycles"
trial-10,route,all,9.8,0.0,9.2,,0,,"LANES 4; the flow of 4029cd6 (control ports' hold off in scan shift alone, gate u_clock_switch.u_port_hold) from synthesis, DDR5-5600: placed setup +11.67 ps; routed setup +9.8 ps SS, hold +9.2 ps FF; router 0 violations; final DEF MD5 f384c5e8"
trial-10-6400,route,all,7.6,0.0,12.0,,0,,"LANES 4; the same flow and netlist, DDR5-6400: routed setup +7.6 ps SS, hold +12.0 ps FF; router 0 violations; final DEF MD5 de7c35be"
signoff-14,signoff,all,,,,,,,"LANES 4; make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release (DDR5-5600, trial-10) on a clean clone of 7651179, built from empty; stopped unfinished by a machine shutdown, so no verdict; electrical FAILS 16 of 19 items: at SS in all three modes _138754_/A2 and A3 (OA332) read 0.3263 ns of slew and rebuffer15534/Y (INVx1) 0.3218 ns against the 0.32 ns limit, sign-off's extraction giving net15518 20.54 fF where the flow's read 19.77 fF (312.1 ps); rebuilt, size, structure, placement, design, grid, crossings 14 of 14, equiv, bench 17 of 17, coverage, lvs, rtl, parasitics, slack 72 of 72, corners, power, macros, ir, routing and drc pass; clocks, sdc, constrained, exceptions, gatesim, mutants, goals and record had not ended"
trial-11,route,all,10.6,0.0,9.7,,0,,"LANES 4; the flow of 0f8587d (routed repair keeps a 6% margin on slew and capacitance limits, routed_limit_margin), DDR5-5600, rebuilt from empty: the routed repair finds 43 slew misses, resizes 25 cells and inserts 20 buffers; routed setup +10.6 ps SS, hold +9.7 ps FF (alternate); router 0 violations; final DEF MD5 dfca3d99"
trial-11-6400,route,all,6.6,0.0,11.9,,0,,"LANES 4; the same flow and netlist, DDR5-6400, rebuilt from empty: routed setup +6.6 ps SS, hold +11.9 ps FF; router 0 violations; final DEF MD5 24f4a80b"
t11-se,signoff,all,9.3,,8.8,,,,"LANES 4; signoff run --only slack,electrical at -j 7 on trial-11: electrical 19 of 19 and slack 72 of 72 pass; setup +9.3 ps, hold +8.8 ps"
t11-6400-se,signoff,all,9.2,,7.0,,,,"LANES 4; the same on trial-11-6400 with the DDR5-6400 configuration: electrical 19 of 19 and slack 72 of 72 pass; setup +9.2 ps, hold +7.0 ps"
ct-t11,route,all,,,,,,,"LANES 4; make check-clock-tree on trial-11 and trial-11-6400: skew passes (54.8 ps and 55.5 ps at SS and FF; 48.6 ps and 56.7 ps), insertion FAILS at SS in fast and alternate mode: 384.9 ps and 385.3 ps at lane 3's assembly registers (DDR5-5600; 350 pins over 380 ps, all in lane 3) and 396.1 ps and 396.3 ps at lane 3's out_status registers (DDR5-6400; lanes 0, 2 and 3 and the reorder buffer over 375 ps), limit 380 ps; each lane gate's first tree buffer drives 165 to 323 um of wire, the memory trunk's branch of 50 to 120 um among it"
clk-1,route,all,8.2,,10.6,,0,,"LANES 4; trial-11's flow with each lane gate's memory trunk fed by a buffer of its own beside the gate's first tree buffer, and no memory buffer on that first buffer: DDR5-5600 insertion 365.7 ps (366.1 alternate) at SS, skew 49.3 ps SS, 47.7 ps FF, routed setup +8.2 ps, hold +10.6 ps; DDR5-6400 insertion 402.3 ps (lane 3's out_status; three memory pads now on lane 3's second-level buffer), skew 50.4 ps, 56.3 ps"
clk-2,route,all,12.1,,12.0,,0,,"LANES 4; as clk-1, and behind a clock gate the memories hang on their feed and trunk alone, also in the routed trim: DDR5-5600 insertion 366.2 ps at SS, skew 44.3 ps, 46.4 ps, routed setup +12.1 ps, hold +12.0 ps, no register pads needed; DDR5-6400 insertion 388.9 ps at lane 0's out_low gate tree, whose gate hangs on the top tree's leaf that also fed the top tree's memory trunk"
clk-3,route,all,12.4,,12.1,,0,,"LANES 4; as clk-2 for every tree, the top tree's trunk too (the trunk's feed beside the tree buffer that would have fed it, on that buffer's input net; memories on feed and trunk alone): DDR5-5600 insertion 358.2 ps (358.4 alternate) at SS, skew 42.4 ps SS, 39.9 ps FF, routed setup +12.4 ps; DDR5-6400 insertion 381.7 ps at lane 2's gate tree (lane 3 380.2 ps, the ungated registers 371.2 ps), skew 48.1 ps, 50.2 ps, routed setup +8.1 ps, hold +12.1 ps"
clk-4,route,all,,,,,,,"LANES 4; clk-3 with every tree buffer of one tree-buffer load moved to the middle of its way and loads over 60 um from their buffer split among copies of it (35 copies): DDR5-6400 insertion 418.6 ps at SS, skew 56.4 ps; the copies lengthened their parents' nets; not kept"
clk-5,route,all,,,,,,,"LANES 4; clk-3 with each tree buffer that lay farther from its loads' middle than its driver moved to the middle of the way (20 and 24 buffers): DDR5-5600 insertion 373.4 ps, DDR5-6400 386.4 ps; not kept"
clk-6,route,all,,,,,,,"LANES 4; clk-3 with ICGx5 clock gates and BUFx24 on every tree buffer above the leaves from the clock tree stage on: the tree builder built other trees (estimate 332.0 to 355.3 ps, 309.6 to 333.8 ps); at the routed trim the registers came up to 380.5 ps (DDR5-5600) and 387.6 ps (DDR5-6400); stopped there, not kept"
clk-7,route,all,,,,,,,"LANES 4; clk-3 with a BUFx4 feed and ICGx5 on each gate with a feed, after the tree was built: at the routed trim the registers came up to 360.9 ps (DDR5-5600) and 384.9 ps (DDR5-6400, 382.6 ps in clk-3); stopped there, not kept"
clk-8,route,all,,,,,,,"LANES 4; clk-3 with the routed trim putting BUFx24 (input as large as BUFx12f's) on the leaves and tree buffers above leaves whose registers came later than 370 ps: DDR5-6400, 27 buffers swapped, registers up to 413.6 ps at the next trim; at SS BUFx24 is slower than BUFx12f below about 90 fF; stopped, not kept"
clk-9,route,all,,,,,,,"LANES 4; clk-3 with the routed trim putting BUFx12f on the BUFx4 and BUFx8 buffers above leaves later than 370 ps: DDR5-6400, 50 buffers swapped, registers up to 386.7 ps (382.6 ps in clk-3), their larger inputs slowing the nets above; stopped, not kept"
trial-12,route,all,12.4,0.0,12.1,,0,,"LANES 4; the flow of dba8fb1 (clk-3: memory trunks on feed buffers of their own, memories on feed and trunk alone), DDR5-5600: insertion 358.2 ps (358.4 alternate) at SS with OCV, skew 42.4 ps SS, 39.9 ps FF; routed setup +12.4 ps SS, hold +12.1 ps FF; router 0 violations; no register pads needed; final DEF MD5 bf5275ef"
trial-12-6400,route,all,8.1,0.0,12.0,,0,,"LANES 4; the same flow, DDR5-6400: insertion 381.7 ps (381.8 alternate) at SS with OCV, over the 380 ps limit (listed pending), skew 48.1 ps SS, 50.2 ps FF; routed setup +8.1 ps SS, hold +12.0 ps FF (shift); router 0 violations; final DEF MD5 c750465c"
ci-6be0c57,ci,all,,,,,,,"LANES 4; CI rehearsal: .ci/run on a fresh clone of 6be0c57 with an empty HOME and an empty build folder, beside signoff-15's later checks: all 14 steps pass in 1,140 s (function 929 s, final 620 s, grade 581 s); both grades' final DEFs equal trial-12's and trial-12-6400's byte for byte (bf5275ef, c750465c)"
signoff-15,signoff,all,22.7,0.0,8.1,,0,16749.4,"LANES 4; make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release on trial-12 (DDR5-5600), a clean clone of 95dd8e6 built from empty (final DEF bf5275ef); SIGNOFF FAIL in 3,738 s: 29 checks pass, record 24 of 25 (exceptions 15, recorded as 14: the shift constraints' case analysis on u_port_hold/B); every own check passes (clock switch 0 of 388 resets and 0 of 1 power-up with test_mode high missing); IR 2.43% VDD, 2.24% VSS; 272.0 mW; clock slew at TT 43.8 ps; coverage 99.0%/99.1%; mutants 90%/100%"
handoff-17,handoff,all,,,,,,,"LANES 4; make handoff-check and handoff-check-6400 on trial-12 and trial-12-6400: the shift-mode model comparisons fail, the models reading setup 134.3 ps (SS) and 84.9 ps (FF) better than flat (85.1 and 56.0 ps in the DDR5-6400 grade), because the flat reference (tests/cases/handoff_top.sdc) timed the core reset through u_port_hold, which the shift constraints hold at 0"
handoff-18,handoff,all,,,,,,,"LANES 4; the same after the flat reference holds u_port_hold/B at 0 in shift mode (69a8b4d): DDR5-6400 passes every check (models within 1.55 ps); DDR5-5600 passes all but shift setup at FF, 5.23 ps better in the model against the 5 ps tolerance (9,718.4 ps against 9,713.2 ps), every other comparison within 4.07 ps; handoff-check-fails passes (each bad input fails)"
rec12-exc,signoff,all,,,,,,,"LANES 4; signoff run --only exceptions --record at -j 5 on trial-12: exceptions 3 of 3 pass in 5,725 s; figures written to runs/signoff.csv: exceptions 15 (14 before), excepted endpoints 145, max delays 1.214 ns"
rec12-6400-audit,signoff,all,,,,,,,"LANES 4; signoff run --only sdc,constrained,exceptions --record at -j 5 on trial-12-6400 (a clean clone of 6be0c57): stopped unfinished at the session's end, no figure written"
