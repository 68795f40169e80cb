run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_or_state,note
oei_tile_cts_1,tile,cts,37.8,0,5.96,,,6602,38144,uncommitted on d3be253,LVT tree with the gates at x1; mean clock arrival 200.8 ps at SS on placement estimates
oei_tile_cts_2,tile,cts,33.7,0,7.02,,,6527,37170,uncommitted on d3be253,SLVT tree with resized gates and clusters of 64; mean arrival 176.8 ps
oei_tile_global_route_1,tile,global_route,21.8,0,9.07,20,,6573,,uncommitted on d3be253,overflow counts gcell edges over the adjusted capacity; all had free tracks
oei_tile_detail_route_1,tile,detail_route,28.9,0,-0.53,,0,6573,37760,uncommitted on d3be253,hold repaired at global route only; extracted FF hold missed on feed_data[251]
oei_tile_detail_route_2,tile,detail_route,28.9,0,9.99,,0,6613,38288,uncommitted on d3be253,hold repaired again on extracted wires; sign-off slack and clocks passed; electrical failed on two unbuffered inputs
oei_tile_final_2,tile,final,19.96,0,10.00,56,0,6638,38701,uncommitted on d3be253,new front-half netlist; inputs buffered where they met logic; sign-off failed slew on the scan_en tree (51 pins at SS) and one unbuffered input
oei_tile_cts_3,tile,final,52.93,0,10.29,7,0,6659,,uncommitted on d3be253,clock gates moved to their registers before the tree; mean arrival 167.3 ps; final check failed on four slow edges inside the tree and was narrowed to clock pins
oei_tile_final_4,tile,final,38.95,0,9.61,26,0,6678,,uncommitted on d3be253,every input buffered and its pin net kept; scan_en tree kept as placed; lifted-case check found 23 pins over 320 ps
oei_tile_final_5,tile,final,,,,,0,,,uncommitted on d3be253,scan enable trees repaired with -case_ports on the old estimate; nothing was repaired and the final check failed with 23 pins over 320 ps
oei_tile_final_6,tile,final,54.42,0,9.53,20,0,6672,39229,uncommitted on d3be253,"trees estimated and repaired with the case analysis lifted; sign-off slack 69.0/8.5 ps with clocks and electrical passing (latency 169.0 ps; skew 31.9 ps; port skew 14.8 ps; clock slew 41.5 ps at TT); routed netlist proved equivalent to the RTL; placement, grid, routing, drc (36 of 130 windows), lvs by metal trace and parasitics passed, antenna not applicable"
oei_tile_final_7,tile,final,58.36,0,10.17,37,0,6612,38450,uncommitted on d3be253,new front-half floorplan (118.6 x 103.1 um); sign-off slack 64.5/9.8 ps with clocks and electrical passing (latency 171.5 ps; skew 29.6 ps; port skew 12.4 ps; clock slew 41.9 ps at TT); routed netlist proved equivalent to the RTL; layout and deck checks not rerun
oei_top_cts_1,top,cts,,,,,,,,uncommitted on cd86654,"stand-in netlist, 14 tiles, provisional tile abstract; inverter trunk of eight stages, tile taps, 3 x 3 west taps; clk latency 656 to 736 ps at SS on global-route estimates, 686 to 812 ps extracted (skew 126 ps); over the specification's 595 ps"
oei_top_final_1,top,final,-1250.1,,-131.5,0,0,6391,57216,uncommitted on cd86654,"stand-in netlist with the tile's own abstract; 4 x 4 west taps; global route with no reserve, detailed route and antennas clean, GDS merged; flat timing: clk latency 591 to 755 ps at SS (skew 163 ps), hold -131.5 ps at FF on scan paths; setup from the stand-in's scan outputs and logic; sign-off not run"
oei_top_place_2,top,detail_place,-1202.7,,5.30,,,10210,100225,452bf90,"real netlist; worst paths midpoint to east tiles through a serial repeater tree; clock-tree global route failed (4,356 nets over 2,585 tracks at the control region's east edge)"
oei_top_place_3,top,detail_place,-1502.5,,5.63,,,,,452bf90 with four midpoint copies (not committed),"midpoint registers copied per half row; worse, change taken back"
oei_tile_signoff_1,tile,signoff,64.5,0,9.8,,0,6569,36982,b83fbc2,"signoff run signoff/oei_tile.toml --record: SIGNOFF PASS, 26 checks passed"
oei_top_cts_2,top,final,-534.7,-38757.5,-53.0,0,0,6341,56747,uncommitted on b7bcdfa,"stand-in netlist; SLVT trunk of ten INVx13 stages without the wide rule, four west drivers and a 4 x 6 tap grid, a tap for each clock gate, pads counted at 1.2 times their estimate; flat clk latency 506.2 to 612.9 ps at SS (skew 106.6 ps; flops alone from 532 ps), 344.0 to 467.8 ps at FF (skew 123.8 ps); over the specification's 595 ps and 100 ps; hold 7.7 ps at SS"
oei_top_place_4,top,detail_place,108.66,0,15.84,,,,48115,80b3f81,"real netlist (RTL of 3f62a93); control logic unfenced, only spine-stage registers held; setup repair with a 40 ps margin before and after legalizing; SLVT 13.3%"
oei_top_final_2,top,final,20.03,0,24.01,0,0,,54939,4af7ed3 (netlist of 3f62a93),"first route of the real netlist to GDS; flat timing: setup +13.6 ps and hold +24.0 ps at SS, hold -25.3 ps at FF (load unit inputs); clk 551.3 to 636.2 ps at SS, skew 84.9 ps; scan shift of all 24 chains passed"
oei_top_cts_3,top,cts,60.2,,24.7,,,,,stage estimate on the placement of 4af7ed3,"wide trunk rule, drivers on the stage east of them, ICGx3 SLVT gates, own SRAM taps: estimate 480 to 557 ps, skew 77 ps (was 615 to 727 ps, 112 ps)"
oei_top_final_3,top,final,41.61,0,61.58,0,0,,54706,4b2d173 (RTL of 129989a),"flat timing: setup +43.9 ps, hold +34.4 ps at SS, hold +5.4 ps at FF in both modes; clk 454.0 to 538.8 ps at SS (skew 84.8 ps), 293.9 to 378.1 ps at FF; accumulator loop +85.6 ps in all 14 tiles; scan shift of all 24 chains passed; SLVT 19.0%"
oei_top_signoff_1,top,signoff,30.9,,-19.1,,,,,bf181e4 (layout of oei_top_final_3),"whole run stopped in drc after 45 of 584 windows; 20 checks passed; electrical failed (test_mode slew 8.1 ns at the tiles), slack failed (hold at FF on 324 input-port ends), lvs wells open as a tool item"
oei_top_final_4,top,final,42.24,0,58.01,0,0,,54778,7612214 (RTL of 129989a),"flat timing: setup +42.2 ps and hold +34.4 ps at SS, hold -2.6 ps at FF; clk 448.9 to 539.5 ps at SS (skew 90.6 ps); accumulator loop +85.6 ps in all tiles; scan shift of all 24 chains; SLVT 16.0%"
oei_top_signoff_2,top,signoff,42.0,,-28.3,,0,7443,54778,7612214,"every check but drc: 17 passed; slack (hold -28.3 ps at FF on 8 scan-input ends) and electrical (12 pins over 0.32 ns, worst 0.743 ns at the clock gates' test enable) fail, lvs wells open as a tool item; IR 1.29%; clock latency 487.0 ps, skew 88.9 ps"
oei_top_eco_1,top,final,42.47,0,22.51,0,0,,55259,0e32bb3 (RTL of 129989a),"ECO stage on the routed database: 7 test-enable buffers, 7 slew buffers, 467 hold buffers at FF (inputs 25 ps early, 12 ps margin); flat timing: setup +39.7 ps and hold +34.4 ps at SS, hold +10.2 ps at FF; clk 449.0 to 539.5 ps at SS (skew 90.6 ps); accumulator loop +85.6 ps in all tiles; scan shift of all 24 chains; SLVT 15.8%"
oei_top_signoff_3,top,signoff,34.9,,18.5,,0,7481,55259,2b5c32f (layout of oei_top_eco_1),"whole run, sign-off 1.6d: SIGNOFF OPEN, 28 checks pass (drc on 584 windows in 53 min), lvs wells open as a tool item; IR 1.29%; clock latency 487.0 ps, skew 88.9 ps; mutants 26 of 30 and 14 of 20"
oei_tile_final_8,tile,final,31.00,0,10.24,0,0,6592,37213,84493f5 (flow of 4f7fab9),"scan_en free in shift mode; front half identical to oei_tile_final_7; sign-off timing group passes (30 of 30 slack items); drc draws --seed 2 and 3 pass (36 of 132 windows each)"
oei_top_final_5,top,final,,,,,0,,,uncommitted on 2670ff8,"scan_en timed in shift, 0.16 um trunk; sign-off timing: slack passes, electrical fails on 25 SE pins of u_boys_server at 358 ps (the ECO's func session held scan_en constant)"
oei_top_final_6,top,final,4.63,0,25.59,0,0,,,uncommitted on 2670ff8,"trunk at the default width with double spacing, ECO lead 10 / margin 12 ps; sign-off timing: setup +5.6 ps (res_ready to u_result), hold +24.3 ps; constrained and exceptions fail on the scan_en false paths; correlation table within 3.9 ps on port hold"
oei_top_eco_2,top,final,13.76,0,25.59,0,0,,55991,uncommitted on 2670ff8,"ECO lead 5 / margin 8 ps, setup kept above 15 ps: 27 hold buffers; sign-off timing: setup +16.9 ps, hold +24.3 ps, latency 503.0 ps, skew 71.0 ps; constrained and exceptions fail on the scan_en false paths"
oei_top_final_7,top,final,13.76,0,25.59,0,0,7390,55991,84493f5 (flow of 4f7fab9),"scan_en bounded by set_max_delay; every stage identical to oei_top_eco_2; flat timing: setup +20.1 ps, hold +33.6/+10.2 ps (SS/FF); clk 482.1 to 580.4 ps at SS (skew 98.2 ps), 318.6 to 443.9 ps at FF (skew 125.3 ps); accumulator loop +31.0 ps; SLVT 20.5%; 24 chains shift"
oei_tile_signoff_2,tile,signoff,40.3,,6.9,,0,6592,37213,a280d2e (layout of oei_tile_final_8),"signoff run signoff/oei_tile.toml -j 7 --record in a clean clone: SIGNOFF PASS, 27 checks passed; latency 164.6 ps, skew 29.2 ps, IR 0.27%, mutants 29/30 and 20/20, die 12,236 um2 within its goal"
oei_top_signoff_4,top,signoff,16.9,,24.3,,0,7390,55991,2074f2f (layout of oei_top_final_7),"signoff run signoff/oei_top.toml -j 8 --record in a clean clone, 113 min: SIGNOFF FAIL on levels alone (the tile's whole run was still in progress when this run read it; --only levels afterwards passes), lvs wells open as the tool row, 27 checks pass incl. drc on 584 windows; latency 503.0 ps, skew 71.0 ps, IR 1.29%, mutants 26/30 and 14/20, coverage 99.85%/99.86%, die 286,953 um2 within its goal"
oei_top_final_8,top,final,13.81,0,18.20,0,0,7427,56778,e2f54d6,"trunk fed to a root midway along the spine with a branch each way, fine pads, tiles counted 12 ps later; flat timing: setup +28.0 ps, hold +33.6/+9.4 ps (SS/FF); clk 528.4 to 586.8 ps at SS (skew 58.4 ps), 374.0 to 452.1 ps at FF (skew 78.1 ps); sign-off timing group passes (setup +17.1 ps, hold +17.8 ps); SLVT 13.6%; area is the placed cells without taps (make records)"
oei_tile_signoff_3,tile,signoff,40.3,,6.9,,0,6592,37213,780a001 (layout of oei_tile_final_8),"make signoff SIGNOFF_FLAGS='--record -j 10' in a clean clone with an empty HOME, both levels built from the RTL: SIGNOFF PASS, 27 checks passed in 634 s; latency 164.6 ps, skew 29.2 ps, IR 0.27%, mutants 29/30 and 20/20, coverage 100%/100%"
oei_top_signoff_5,top,signoff,17.1,,17.8,,0,7427,56778,780a001 (layout of oei_top_final_8),"the same make signoff, after the tile's run: SIGNOFF OPEN, 29 checks passed, lvs open on the n-well tool row alone; drc 584 windows clean; rebuilt 8 of 8; latency 522.5 ps, skew 54.6 ps, port skew 27.0 ps; IR 1.29%; power 135.1 mW (the tiles at their own run's 5.11 mW); mutants 27/30 and 14/20; coverage 99.85%/99.86%; die 286,953 um2"
oei_top_drc_s3,top,signoff,,,,,0,,,c5c425a (layout of oei_top_final_8),"signoff run --only drc --seed 3 -j 4: 584 further windows pass"
oei_tile_release_1,tile,signoff,40.3,,6.9,,0,6592,37213,2699b50 (layout of oei_tile_final_8),"signoff run --release -j 6 on the clean build: SIGNOFF PASS, 28 checks passed, 908 s"
oei_top_release_1,top,signoff,17.1,,17.8,,0,7427,56778,2699b50 (layout of oei_top_final_8),"signoff run --release -j 8 on the clean build: SIGNOFF FAIL, 30 checks passed, lvs failed on the n-well tool row, 3,459 s"
ci_1,both,ci,,,,,,,,41dfb0c,".ci/run in a clean clone with an empty HOME, THREADS=8: 9 of 9 targets passed in 578 s (also at b5ba8c8 with THREADS=4, 867 s)"
oei_top_final_9,top,final,13.81,0,18.20,0,,7427,56778,uncommitted on f483d50,"oei_top_final_8 from its floorplan with the tile's tap master TAPCELL_ASAP7_75t_R in the top's rows; nets and special nets byte-identical, flat timing reports byte-identical (setup +28.0 ps, hold +33.6/+9.4 ps); 116,044 fill and decap cells now RVT"
oei_top_lvs_1,top,signoff,,,,,,,,uncommitted on f483d50 (layout of oei_top_final_9),"signoff run --only lvs: PASS, 7 of 7 items, wells 0 n-wells without a tap (2,562 in oei_top_signoff_5), 424 s"
oei_top_ir_1,top,signoff,,,,,,,,uncommitted on 6051db5 (layout of oei_top_final_9),"signoff run --only power,ir with power.macro_mw.oei_tile = 9.23 (power record of oei_top_final_8): power 192.7 mW (was 135.1), drop 1.287% VSS and 0.828% VDD at the SRAMs, unchanged; every tile draws 13.3 to 14.4 mA through its M6 pin vias (make records-ir)"
oei_top_drc_final_9,top,signoff,,,,,0,,,bf6990c (layout of oei_top_final_9),"signoff run --only drc -j 4 in the work tree: 584 windows pass, no marker category that oei_top_final_8 did not have, 5,494 s"
oei_tile_signoff_4,tile,signoff,40.3,,6.9,,0,6592,37213,a8c5eca (layout of oei_tile_final_8),"make signoff --record -j 10 in a clean clone with an empty HOME: SIGNOFF PASS, 27 checks passed; figures equal to oei_tile_signoff_3"
oei_top_signoff_6,top,signoff,17.1,,17.8,,0,7427,56778,a8c5eca (layout of oei_top_final_9),"the same make signoff (5,826 s in all): SIGNOFF PASS, 30 checks passed, lvs among them; drc 584 windows clean; rebuilt 8 of 8; latency 522.5 ps, skew 54.6 ps, port skew 27.0 ps; IR 1.287%; power 192.7 mW (tiles at 9.23 mW); mutants 27/30 and 14/20; coverage 99.85%/99.86%; die 286,953 um2; runs/signoff.csv rewritten unchanged"
oei_tile_release_2,tile,signoff,40.3,,6.9,,0,6592,37213,a8c5eca (layout of oei_tile_final_8),"signoff run --release -j 4 on the clean build: SIGNOFF PASS, 28 checks passed, 1,354 s"
oei_top_release_2,top,signoff,17.1,,17.8,,0,7427,56778,a8c5eca (layout of oei_top_final_9),"signoff run --release -j 5 on the clean build: SIGNOFF PASS, 31 checks passed, record 22 of 22, 5,881 s"
ci_2,both,ci,,,,,,,,a8c5eca,".ci/run in a clean clone with an empty HOME, THREADS=4: 9 of 9 targets passed in 765 s"
oei_top_perf_1,top,eco,0.5,0,2.6,0,0,,59882,59490eb,"performance-counter ECO on oei_top_final_9 by make eco-gds; flat timing of both levels, hold at FF; clk insertion 522.0 to 642.3 ps and skew 120.3 ps at SS (the Boys server's 112 ages), runs/oei_top_perf_1.rst"
oei_top_perf_2,top,eco,23.4,0,15.8,0,0,,,5f4202a,"oei_top_perf_1 with the patch stage's new loads of input ports joined behind their buffers (make ECO_TOP_DIR=build/oei_top_eco_2); signoff --only electrical,frozen,slack: slack passes, frozen 2 released cells moved, 37 scan-enable slews over; ages up to 655 ps"
oei_top_eco_frozen_1,top,signoff,,,,,,,,5f4202a with signoff/oei_top_eco.toml as committed after it (layout of oei_top_perf_1),"signoff run --only frozen with the released DEF as start and the 245 swept gates listed: PASS 6 of 6; cells added 3,349, removed 245, resized 0, moved 0, nets rerouted 6,904"
ci_3,both,ci,,,,,,,,59490eb,".ci/run in a clean clone with an empty HOME, THREADS=4, beside a sign-off run at -j 10 and a layout run: 11 of 11 targets passed in 27.6 minutes (signoff-function-eco 610 s)"
oei_top_perf_3,top,eco,23.4,0,17.3,0,,,,2991a99,"make eco-gds with ECO_TOP_DIR=build/oei_top_eco_4, released cells held before every placing step and at most six new scan-enable loads a released net; signoff --only electrical,frozen,slack: all items pass (setup and hold are sign-off's); flow's final stage: clk insertion 521 to 650 ps, skew 130 ps"
oei_top_eco_signoff_1,top,signoff,,,,,,,,59490eb (layout of oei_top_perf_1),"whole run --record -j 10, not finished at landing: 26 checks passed, antenna N/A, frozen ERROR (start .odb unreadable), electrical FAIL (11 port buffers); drc, levels, goals, record not reached"
oei_top_perf_4,top,eco,-16.2,-28.6,44.4,0,0,,,uncommitted on d4b1915,"make eco-final with ECO_TOP_DIR=build/oei_top_eco_5: the ages' gate at the middle of its registers on the nearest tile-column tap with no pads; flow's final stage: ages 478.5 to 486.9 ps, clk 478 to 588 ps, skew 110 ps, setup -16.2 ps"
oei_top_perf_5,top,eco,22.9,0,47.5,0,0,,,ef8a652 (build/oei_top_eco_6),"as oei_top_perf_4 with three pad buffers ahead of the ages' gate: ages 562.5 to 567.0 ps; flat timing: clk 519.7 to 589.4 ps and skew 69.7 ps at SS, skew 82.6 ps at FF, setup +22.5 ps at SS, hold +7.6 ps at FF; hand-off model check: 394 faults at 14 APB outputs driven straight from the new cones"
oei_top_eco_check_5,top,signoff,17.9,,16.5,,,,,ef8a652 (layout of oei_top_perf_5),"signoff --only electrical,frozen,slack,clocks,corners,parasitics,routing,antenna -j 5: 7 pass, antenna N/A"
oei_top_perf_6,top,eco,2.0,0,44.8,0,0,,,uncommitted on ef8a652 (build/oei_top_eco_7),"changed output ports keep their released output buffers (33), 212 gates swept; flow's final stage: clk 521 to 594 ps (the counters under their gate at 594.3 ps), skew 73 ps, setup +2.0 ps"
oei_top_perf_7,top,eco,22.6,0,44.5,0,0,,59926,e329aac (build/oei_top_eco_8 and build/oei_top_eco),"the counters' gate on the nearest tile-column tap behind two pads: counters 550.8 to 558.6 ps, ages 561.1 to 565.4 ps; flow's final stage: clk 516 to 586 ps, skew 71 ps; hand-off model check: 4 faults (min arcs into apb_prdata[0], model 8 to 15 ps early); runs/oei_top_perf_7.rst"
oei_top_eco_check_7,top,signoff,18.0,,17.9,,,,,c1093ff (layout of oei_top_perf_7),"signoff --only electrical,frozen,slack,clocks,corners,parasitics,routing -j 5: 7 pass; frozen: cells added 3,360, removed 212, resized 0, moved 0, nets rerouted 7,117; clock latency 522.2 ps, skew 82.1 ps"
oei_top_perf_8,top,eco,-296.8,-14690.5,44.4,0,0,,,uncommitted on e329aac (build/oei_top_eco_9),"oei_top_perf_7 with repair_design -max_wire_length 30 on the new nets, tried against the apb_prdata[0] model gap: setup -296.8 ps after repair; not kept"
oei_tile_signoff_5,tile,signoff,40.3,,6.9,,0,12236,,c1093ff (clean clone; layout of oei_tile_final_8),"whole run inside make signoff of release 1.2, --record -j 10: SIGNOFF PASS, 27 checks; --release -j 5 afterwards: SIGNOFF PASS, 28 checks, 1,438 s"
oei_top_signoff_7,top,signoff,17.1,,17.8,,0,286953,56778,c1093ff (clean clone; layout of oei_top_final_9 with its GDS written without time stamps),"whole run inside make signoff of release 1.2, --record -j 10: SIGNOFF PASS, 30 checks, drc 584 windows in 3,565 s; --release -j 5 afterwards: SIGNOFF PASS, 31 checks, 7,355 s (a first start ended on a full disk after 707 s)"
oei_top_eco_signoff_2,top,signoff,,,,,,,,c1093ff (clean clone; layout of oei_top_perf_7),"whole run --record -j 10, ended by the kernel's out-of-memory killer at 21:24 UTC, after its macros check at 763 s (17 GB beside the top's release run and .ci/run); 16 checks had passed and antenna was N/A"
oei_top_eco_signoff_3,top,signoff,18.0,,17.9,,0,286953,59926,c1093ff (clean clone; layout of oei_top_perf_7),"whole run --record -j 8: SIGNOFF PASS, 31 checks; frozen: cells added 3,360 (goal 5,226), removed 212, resized 0, moved 0, nets rerouted 7,117; uops_per_cycle_at_16_tiles 15.157 and Boys latency 9 from the counters; perf mismatches 0; drc in 4,605 s; clock latency 522.2 ps, skew 82.1 ps"
ci_14,all,ci,,,,,,,,c1093ff (clean clone),".ci/run THREADS=4 at nice 19 beside two sign-off runs: 11 of 11 targets passed in 2,461 s"
oei_top_eco_release_1,top,signoff,18.0,,17.9,,0,286953,59926,c1093ff (clean clone; layout of oei_top_perf_7),"signoff run signoff/oei_top_eco.toml --release -j 6: SIGNOFF PASS, 32 checks, the record check among them; 5,007 s"
oei_tile_1g_1,tile,final,46.17,0,8.16,0,0,6719,37928,uncommitted on 4b2ae88,"1 GHz grade: LVT synthesis, layout stages free in flavour; timing-driven placement swapped most cells back to RVT (86% RVT); 59.5% of the core"
oei_tile_1g_2,tile,final,33.68,0,7.63,0,0,6721,38055,uncommitted on 4b2ae88,"RVT combinational cells barred in every stage; 59.5%"
oei_tile_1g_3,tile,final,41.33,0,9.93,0,0,6711,,uncommitted on 4b2ae88,"RVT buffers freed for hold repair alone; 59.41%"
oei_tile_1g_4,tile,repair,,,,,,,,uncommitted on 4b2ae88,"area recovery after placement (repair_timing -recover_power 100, 50 ps margin): no cell changed; stopped after the repair stage"
oei_tile_1g_5,tile,final,30.10,0,9.42,0,0,6667,38116,1f3b32c,"hold cells freed for hold repair, flavour before size in setup repair; 59.02%, 2.2 um2 over the band"
oei_tile_1g_signoff_1,tile,signoff,36.6,,8.8,,0,6625,38116,1f3b32c (layout of oei_tile_1g_5),"signoff run signoff/oei_tile_1g.toml --record -j 4: SIGNOFF PASS, 28 checks, 1,236 s; its pins were the pin placer's, not the released tile's"
oei_tile_1g_6,tile,final,36.04,0,10.07,0,0,6652,37550,a011ec1,"as _5 with the released tile's pins: abstract equal to the released LEF; 58.88%"
oei_tile_1g_signoff_2,tile,signoff,43.5,,9.2,,0,6609,37550,a011ec1 (layout of oei_tile_1g_6),"signoff run signoff/oei_tile_1g.toml --record -j 4: SIGNOFF PASS, 28 checks, 1,137 s; latency 162.6 ps, skew 37.5 ps, IR 0.47%, 6.12 mW"
oei_top_1g_1,top,final,-89.5,,-0.5,0,0,,,uncommitted on 1f3b32c,"1 GHz top on tile oei_tile_1g_5, hold cells freed at the top too; flat: clk 541.4 to 599.4 ps, load_valid to u_load.address[2] -89.5 ps (hold cells up to 114 ps at SS on it)"
oei_top_1g_2,top,final,-69.6,,,0,0,,,uncommitted on 1f3b32c,"gates moved amid their registers, no hold cells at the top: clk 553.0 to 613.7 ps, res_ready -36.9 ps"
oei_top_1g_3,top,final,-95.0,,-12.4,0,0,,59899,uncommitted on 1f3b32c,"gates one trunk stage nearer the root, hold repair on SLVT buffers alone: SLVT 39.0% (over 28%), clk 564.6 to 629.1 ps"
oei_top_1g_4,top,final,-13.6,,-5.6,0,0,,54489,uncommitted on a011ec1,"tile oei_tile_1g_6 with the released pins, the committed flow: clk 552.5 to 613.5 ps, acc loop +69.2 ps in every tile"
oei_top_1g_5,top,final,-251.0,,,0,0,,,uncommitted on a011ec1,"as _4 with the gates amid their registers: clk 595.4 to 675.1 ps; not kept"
oei_top_1g_6,top,final,-13.6,,-5.6,0,0,,54489,e269c77,"the committed flow again, final DEF equal to oei_top_1g_4's (6925c615); SLVT 23.2%; scan shift 24 of 24 chains; 10.86 mW a tile on the workload at 1 ns"
oei_top_1g_signoff_1,top,signoff,-26.7,,12.1,,0,286953,54489,52c1166 (layout of oei_top_1g_6),"signoff run signoff/oei_top_1g.toml --record -j 8: SIGNOFF FAIL, 29 passed, slack failed (load stream inputs, 42 ends); latency 545.6 ps, skew 75.3 ps, IR 1.34%, 220.2 mW, uops 15.157 scaled, Boys latency 9, perf mismatches 0; 3,912 s"
oei_top_perf_9,top,eco,21.2,0,10.2,0,0,,,23d4014,"R6-3: the APB gate on apb_clk's port net and a second repair on extracted wires; flat: apb_clk 111.6 to 122.9 ps, skew 11.4/6.8 ps at SS/FF; clk 516.9 to 590.1 ps; model check 3 faults at SS and 3 at FF on apb_prdata[0]"
oei_top_eco_signoff_4,top,signoff,18.0,,17.8,,0,286953,59961,23d4014 (layout of oei_top_perf_9),"whole run --record -j 6 beside oei_top_1g_signoff_1: SIGNOFF PASS, 31 checks; frozen: 3,395 added, 212 removed, 0 resized, 0 moved, 7,041 nets rerouted; skew 66.9 ps, latency 522.3 ps; 5,281 s"
ci_16,both,ci,,,,,,,,0edde2b,".ci/run in a clean clone with an empty HOME, THREADS=4, beside the ECO's whole sign-off run at -j 6: 14 of 14 targets passed in 22.1 minutes (signoff-function 491 s, signoff-function-eco 420 s, grade-1g-tile-early 133 s, grade-1g-top-early 59 s); ci_15 at 77f3882 had failed signoff-function-eco on a pending key that named no check"
oei_tile_final_9,tile,final,28.61,0,10.03,0,0,6643,37357,0b86ed4,"14-bit wrap count: two more read-out pins in the east group; 58.80% of the core, SLVT 2.9%, mean register clock arrival 145.2 ps at SS (the released tile rebuilt at 75bc656: 147.6 ps); DEF 1c490931"
oei_tile_1g_7,tile,final,29.41,0,9.61,0,0,6633,37472,0b86ed4,"1 GHz tile with the 14-bit wrap count, pins of oei_tile_final_9 (same abstract); 58.72%, SLVT 2.4%; rebuilt at 5 threads after a top-only change to the grade file: same DEF 98b9d3ce and views"
oei_tile_signoff_6,tile,signoff,35.5,,8.9,,0,6600,,419affa (layout of oei_tile_final_9),"signoff run signoff/oei_tile.toml --record -j 3 beside two top layouts: SIGNOFF PASS, 27 checks; latency 163.1 ps, skew 34.5 ps, IR 0.25%, 5.15 mW, coverage 433/433 lines and 133/133 branches, mutants 29/30 and 20/20 (survivor valid_2 stuck at 1, argued); 2,011 s, peak 4.9 GB"
oei_tile_1g_signoff_3,tile,signoff,43.5,,9.1,,0,6590,,c6023bf (layout of oei_tile_1g_7),"signoff run signoff/oei_tile_1g.toml --record -j 3 beside two top sign-offs: SIGNOFF PASS, 28 checks; latency 164.1 ps, skew 31.4 ps, IR 0.27%, 5.87 mW, mutants 29/30 and 20/20, coverage 100%/100%; 2,291 s, peak 4.9 GB"
ci_17,both,ci,,,,,,,,cbeee71,".ci/run in a clean clone with an empty HOME, THREADS=4, beside the whole sign-off runs of the top, the ECO's top and the 1 GHz tile: 16 of 16 targets passed in 39.6 minutes, peak 3.6 GB (signoff-function 830 s, signoff-function-eco 823 s, signoff-early-tile 254 s, grade-1g-tile-early 175 s, bench-wrap-count 18 s, top-flat-timing-test 4 s)"
oei_top_final_10,top,final,24.1,,10.0,0,0,,,uncommitted on 42b387b,"first top on the 14-bit tile (reduction with the double leading-zero count): flat clk 549.6 to 612.8 ps at SS (over 595), pad round 6 sized at 11.3 ps a pad overshot by up to 60 ps; 105 drivers without parasitics, all unloaded"
oei_top_final_11,top,final,23.8,,10.0,0,0,,,uncommitted on ad071cc,"pad delay floor at the bare cell delay: clk 533.5 to 599.8 ps (col0, estimate 614 ps); DEF 5884d05d"
oei_top_final_12,top,final,17.7,,,0,0,,,uncommitted on ad071cc,"tiles set the pad target, register taps 6 ps ahead: clk up to 595.1 ps at tile 4; DEF 1f8b87e4"
oei_top_final_13,top,final,24.0,,10.0,0,0,,,a414097 (reduction fault in the netlist),"pad floor with the 20% margin: clk 520.9 to 582.2 ps at SS, 372.1 to 439.1 ps at FF; DEF e826bef6"
oei_top_final_14,top,final,19.3,,10.0,0,0,,55679,615601d,"reduction fixed: clk 528.8 to 586.2 ps; the pin placer moved rst_n and apb_rst_n to M6, so the abstract was not release 1.2's; DEF 730f202f"
oei_top_final_15,top,final,22.2,,10.0,0,0,,55839,7101008,"pins from release 1.2's abstract (rebuilt LEF equal): flat clk 524.0 to 582.8 ps at SS (skew 58.8), 373.2 to 447.6 ps at FF (74.4); loop +56.2 ps in every tile; hold +35.6/+10.0 ps; 0 loaded nets without parasitics; SLVT 12.8%; scan shift 24 of 24; DEF 73034086"
oei_top_1g_7,top,final,-112.3,,-7.1,0,0,,,uncommitted on 42b387b,"release 1.2's flow on tile oei_tile_1g_7 (reduction with the double leading-zero count): flat clk 538.9 to 598.3 ps at SS (over 595), load_data to u_jobctl.state[0]; not kept"
oei_top_1g_8,top,final,-118.9,,-9.2,0,0,,,uncommitted on ad071cc,pad delay floor at the bare cell delay: clk 535.4 to 595.6 ps; not kept
oei_top_1g_9,top,final,-74.3,,1.9,0,0,,,uncommitted on ad071cc,"tiles set the clock target: clk 540.4 to 593.1 ps, u_jobctl.state[0]; not kept"
oei_top_1g_10,top,final,-172.2,,5.8,0,0,,,a414097 (reduction fault in the netlist),"pad floor with the margin: clk 529.9 to 592.0 ps, u_jobctl.overflow and a g_boys_table[0] address; not kept"
oei_top_1g_11,top,final,-82.2,,3.6,0,0,,,uncommitted on a414097,"no hold buffer on an input port's own net (flow/grade_1g.tcl): clk 534.6 to 591.6 ps, u_jobctl.state[0]; not kept"
oei_top_1g_12,top,final,-41.0,,-2.3,0,0,,,uncommitted on c6023bf,"reduction fixed, the port rule of _11 in the work tree: clk 534.5 to 588.9 ps; not kept"
oei_top_1g_13,top,final,-92.3,,-0.5,0,0,,56525,7101008,"pins from the released abstract: clk 534.8 to 589.6 ps at SS, res_ready to u_result.res_data[73]; hold u_load.target[2]; apb_clk skew 86.2 ps; loop +69.4 ps; scan shift 24 of 24; superseded by oei_top_1g_19"
oei_top_signoff_8,top,signoff,8.3,,24.7,,0,286953,55839,2a0aa31 (layout of oei_top_final_15),"signoff run signoff/oei_top.toml --record -j 6 beside the ECO's and the grade's runs: SIGNOFF PASS, 30 checks; latency 515.9 ps, skew 54.8 ps, IR 1.29% VSS / 0.83% VDD, 192.5 mW, coverage 99.85%/99.86%, uops 15.126 scaled (model); 6,021 s, peak 14.7 GB"
oei_top_1g_signoff_2,top,signoff,-103.7,-12990,,,,286953,56525,2a0aa31 (layout of oei_top_1g_13),"signoff run signoff/oei_top_1g.toml --record -j 4 with oom_score_adj 1000 beside two top runs, stopped in its DRC check after 20 of 584 windows to free the machine (a first start at -j 3 was ended by the kernel for memory): slack OPEN (setup/func/SS -103.7 ps, res_ready to u_result.res_data[73], 216 of 19,417 ends; 41 of 42 items pass, hold too); lock, rebuilt, size, structure, placement, design, grid, equiv, lvs, crossings, electrical, parasitics, corners, bench, power, rtl and coverage pass; drc, routing, ir, clocks, gatesim, mutants and the goals not finished; no record written"
oei_top_perf_13,top,eco,13.0,,10.0,0,0,,,615601d,"the ECO's stages on oei_top_final_14: flat clk 524.0 to 594.0 ps at SS; superseded when the top took release 1.2's pins"
oei_top_perf_14,top,eco,13.0,,10.0,0,0,,59093,7101008,"the ECO's stages on oei_top_final_15: flat clk 524.0 to 594.0 ps at SS (skew 70.1), 375.5 to 450.6 ps at FF (75.1); apb_clk 100.6 to 116.6 ps; 218 released cells swept; SLVT 12.5%; scan shift 24 of 24; handoff model check fails on load_ready and apb_pwdata[1]"
oei_top_eco_signoff_5,top,signoff,13.3,,17.5,,0,286953,59093,2a0aa31 (layout of oei_top_perf_14),"signoff run signoff/oei_top_eco.toml --record -j 5 beside the top's and the grade's runs: SIGNOFF PASS, 31 checks; frozen: 3,472 added, 218 removed, 0 resized, 0 moved, 5,614 nets rerouted; latency 518.8 ps, skew 60.4 ps, IR 1.29%, 193.0 mW, uops 15.157 scaled, Boys latency 9, perf mismatches 0; 7,172 s, peak 17.3 GB"
ci_18,both,ci,,,,,,,,8f95621,".ci/run in a clean clone with an empty HOME, THREADS=4, on an otherwise idle machine: 16 of 16 targets passed in 20.4 minutes, peak 3.6 GB (signoff-function 438 s, signoff-function-eco 409 s, grade-1g-tile-early 114 s, signoff-early-tile 107 s, bench-wrap-count 10 s)"
oei_top_1g_14,top,final,-109.3,,-2.6,0,0,,,uncommitted on ee1349d,"hold repair keeps 60 ps of setup slack (stage and settings files of the run's folder): the chains on res_ready's port buffer stayed; clk 540.1 to 597.7 ps at SS; not kept"
oei_top_1g_15,top,final,-163.5,,7.0,0,0,,,uncommitted on ee1349d,"hold repair keeps 120 ps of setup slack: the chains stayed and grew at the route stage; not kept"
oei_top_1g_16,top,final,-40.1,,-3.2,0,0,,,uncommitted on a84ef29,"every net of the stream inputs' cones that drives logic held during hold repair, capture ends split off: the delay moved after the result register's AO32, on both branches; own extracted timing -49.6 ps; not kept"
oei_top_1g_17,top,final,-46.2,,-2.5,0,0,,,uncommitted on a84ef29,"only nets with a load below 200 ps of setup slack held, their other loads split off: the route stage held 3,185 of 3,653 cone nets; clk up to 596.1 ps; not kept"
oei_top_1g_18,top,final,-7.7,,-2.9,0,0,,,uncommitted on a84ef29,"the same at 120 ps: clk 533.7 to 593.2 ps; own extracted timing -21.9 ps; not kept"
oei_top_1g_19,top,final,-10.2,,-2.7,0,0,,56989,96f0b16,"the same at 60 ps, kept in flow/grade_1g.tcl (DEF 69e14056, built again equal from the commit): flat clk 532.1 to 592.3 ps at SS (skew 60.1), 380.6 to 448.3 ps at FF (67.7); apb_clk skew 86.7 ps; loop +69.4 ps; own extracted timing -18.3 ps; SLVT 19.7%; scan shift 24 of 24; flat check fails on setup and hold"
ci_19,both,ci,,,,,,,,98dcf5a,".ci/run in a clean clone with an empty HOME, THREADS=4, beside the grade's sign-off run at -j 10: 16 of 16 targets passed in 25.7 minutes"
oei_top_1g_20,top,final,-46.4,,-2.8,0,0,,,uncommitted on 98dcf5a,"the routed ECO stage guards the cones at 15 ps instead of 60: it held 960 of 5,026 nets and its hold repair slowed branches with less slack, setup -55.0 ps after the stage; not kept, not committed"
oei_top_1g_signoff_3,top,signoff,-14.9,-51,7.5,,0,286953,56989,98dcf5a (layout of oei_top_1g_19),"signoff run signoff/oei_top_1g.toml --record -j 10 beside ci_19: SIGNOFF FAIL, 28 passed; levels failed (no run of the grade's tile in this build folder), slack open; same figures as oei_top_1g_signoff_4"
oei_top_1g_signoff_4,top,signoff,-14.9,-51,7.5,,0,286953,56989,98dcf5a (layout of oei_top_1g_19),"signoff run signoff/oei_top_1g.toml --record -j 12 with oei_tile_1g_signoff_3 (same GDS) in the build folder: SIGNOFF OPEN, 29 passed, slack open (load_data[4] to u_jobctl.state[1], 10 of 19,417 ends); latency 521.7 ps, skew 77.3 ps, IR 1.35%, 220.2 mW, uops 15.157 scaled, Boys latency 9; about 43 minutes"
ci_20,both,ci,,,,,,,,f2bc1ec,".ci/run in a clean clone with an empty HOME, THREADS=4, with no other run on the machine: 16 of 16 targets passed in 24.5 minutes, over the 20-minute aim (20.4 minutes for ci_18 at 8f95621)"
ci_21,both,ci,,,,,,,,4e29020,".ci/run in a clean clone with an empty HOME, THREADS=4, with no other run on the machine: 16 of 16 targets passed in 24.9 minutes, over the 20-minute aim"
