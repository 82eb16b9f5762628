run,netlist,stage reached,setup WNS func SS (ps),setup TNS func SS (ps),hold WNS (ps),overflow,DRC,cells,area (um2),note
trial_speed_mapping,first complete RTL,synthesis,,,,,,214112,38951,Kogge-Stone adders and ABC speed script
narrowed_speed_mapping,narrowed pilot pass,synthesis,,,,,,190528,36709,same mapping
narrowed_area_mapping,narrowed pilot pass,synthesis,,,,,,155068,33134,ABC default script with area recovery
quick_placement,190k netlist,global placement without repair,-827.5,-664133,-19.6,,,215003,,ideal clocks; no timing-driven placement and no repair_timing
gplace_td_aborted,142k netlist,global placement (timing-driven),-613,,,,,,,virtual repair inside global placement; stage stopped by its own supply-pin check (22046 pins unconnected)
area_cut_ripple,136k netlist,synthesis with unplaced STA,-609.8,-109667,,,,136417,30811,ripple carry chains; worst a 26-bit add in the pilot correlator
area_cut_han_carlson,136k netlist,synthesis with unplaced STA,-464.5,-88655,,,,136388,30822,Han-Carlson prefix adders; worst two chained CORDIC iterations
gplace_ci,136k netlist (ripple),global placement without repair,-1708.3,-1780777,-19.9,,,136399,58539 core,unbuffered reset fan-out; floorplan check and early sign-off pass
place_repair_design,136k netlist (ripple),electrical repair after global placement,-793.9,-197016,,,,,,3015 failing endpoints before repair_timing
trial_place_repair,136k netlist (Han-Carlson),placement with setup repair (stopped),-494,,,,,,,repair_timing about 13 moves a minute on 3266 failing endpoints; stopped after 15 minutes
trial_cts,136k netlist (Han-Carlson),clock tree and hold repair,-701.3,-502001,-98.0,,,,,SRAM clock pins tapped from the trunk saw 125 to 190 ps of wire; 4181 hold buffers; RSZ-0064 left
trial_groute,136k netlist (Han-Carlson),global route (stopped),,,,,,,,scan_en unbuffered with 20201 terminals; placement now repairs it
frozen_place,frozen RTL 138005 cells,placement (non-timing-driven) and electrical repair,-481.9,-247812,-19.7,,,140470,56.98%,ideal clocks; x1 cells on ten loads at 180 to 210 ps slew
frozen_cts,frozen RTL 138005 cells,clock tree and hold repair,-498.2,-326036,7.2,,,154266,59.18%,12418 hold buffers; SRAMs clocked 11 to 31 ps after their pin registers
frozen_groute,frozen RTL 138005 cells,global route and hold repair,-506.4,-432357,1.6,0,,154758,59.25%,464 more hold buffers; 1093551 um of wire
frozen_td_gplace,frozen RTL 138005 cells,timing-driven global placement,-1.5,-1.9,-19.9,,,,,41 minutes at 8 threads; ideal clocks
frozen_td_place,frozen RTL 138005 cells,placement (timing-driven) and electrical repair,-2.0,-3.4,,,,,,ideal clocks
frozen_td_cts,frozen RTL 138005 cells,clock tree and hold repair (timing-driven placement),-48.8,-3094,4.1,,,,,11774 hold buffers
frozen_td_groute,frozen RTL 138005 cells,global route before repair (timing-driven placement; stopped),-107.3,,-0.5,0,,,,1018783 um of wire; 17.8% of routing resources
frozen_signoff_groute,frozen RTL 138005 cells,whole sign-off run on the globally routed database,,,,0,0 (no signal wires),154758,59.25%,gatesim equiv crossings drc pass; rtl open; timing power ir not run (no routed net)
frozen_droute,frozen RTL 138005 cells,detailed route (stopped),,,,,,,,memory 15.2 GB at 10% and 29.4 GB at 20% of iteration 0 on a 47 GB machine; stopped three times
routed_td_gplace,frozen RTL 138005 cells,timing-driven global placement,-1.5,-1.9,-19.9,,,134310,55.73%,rebuilt from a clean build folder; 50 minutes at 8 threads; ideal clocks
routed_td_place,frozen RTL 138005 cells,placement and electrical repair,-2.0,-3.4,-19.5,,,136294,56.53%,ideal clocks
routed_td_cts,frozen RTL 138005 cells,clock tree and hold repair,-47.7,-3031.1,4.7,,,149654,58.67%,11971 hold buffers; SRAM tap buffers fed one tree level above the leaf buffers
routed_td_groute,frozen RTL 138005 cells,global route and hold repair,-76.2,-16142.4,-4.8,0,,151396,58.89%,1737 more hold buffers; 1021228 um of wire; 17.9% of routing resources
droute_probe,frozen RTL 138005 cells,detailed route of the placed netlist without a clock tree (two iterations),,,,0,5728,,,memory probe at 6 threads; peak 23 GB; 38505 violations after the first iteration
routed_droute,frozen RTL 138005 cells,detailed route,,,,0,0,151396,58.89%,five iterations (43434 5386 3747 103 0 violations) in 1 h 45 min at 14 threads; peak 47.7 GB with 2.5 GB in swap; 807299 um of wire
routed_final,frozen RTL 138005 cells,fill and GDS with the platform's extraction,16.8,0.0,-21.4,0,0,151396,58.89%,timing with the platform's RC rules in the flow's own report; hold misses in both modes
routed_signoff,frozen RTL 138005 cells,whole sign-off run on the routed database,-60.4,-5600,-0.1,0,0,151396,58.89%,sign-off extraction; routing drc lvs power ir (2.55%) pass; slack clocks electrical rtl open; slew from one tie cell on 804 pins
routed_eco_stopped,frozen RTL 138005 cells,timing ECO on the routed database (stopped in its detailed route),16.8,,-21.4,,,151595,,199 hold buffers on 396 nets; -5.95 ps left within the 10 ps margin; stopped to free memory for the sign-off run
next_pass_ci,frozen RTL with register-keeping synthesis (136146 cells),make ci: global placement without timing-driven passes,-2374.0,-1526701,,,,137231,55.90%,tie cell per constant load; port buffers; frozen outline as a setting; ideal clocks and no repair
routed_correlation,frozen RTL 138005 cells,flow's final report with the extracted SPEF read back (routed database of 1c3dc2d),-60.4,-5600.0,-0.6,0,0,151396,58.89%,equals sign-off's -60.4 ps and TNS; hold 0.5 ps from both corners in one session; clock report insertion 320.2 to 410.3 ps at SS
closure_rtl_probe,closure RTL 136116 cells,rtl check on the floorplan database,,,,,,136116,,7 of 7 items pass in 735 s after the constant record and mask fields left the registers
closure_ci,closure RTL 136116 cells,make ci from a fresh clone of ce6b86d (stage columns; global placement without timing-driven passes),-2765.8,-2019360.9,,,,137201,55.91%,passed in 27 min 43 s at 8 threads; function checks beside the flow
closure_stage_td_gplace,closure RTL 136116 cells,timing-driven global placement with stage columns (5920 sliced),-234.3,-15741.0,-20.8,,,136923,56.09%,density 0.55; 53 minutes at 10 threads; lanes stretched up to 100 um between stages
closure_stage_place,closure RTL 136116 cells,placement and setup repair (stage columns),-82.2,-455.0,,,,,,setup repair 10 passes and 10 ps margin; worst lane_odd.order_7 to weight_8
closure_stage_cts,closure RTL 136116 cells,tree with setup and hold repair (stage columns),-29.4,-584.1,2.3,,,,,1659 HB4xp67 hold buffers (128 scan; 1 SRAM; 1530 functional); 2 clock pins over 60 ps at TT (117 ps)
closure_stage_groute,closure RTL 136116 cells,global route with repair (stage columns),-47.6,-3113.5,-3.2,0,,,,1144644 um of wire; 20.66% of routing resources; 58 minutes at 8 threads
closure_columns_gplace,closure RTL 136116 cells,global placement without timing-driven passes (columns from a first placement),-2448.0,-1778801.9,-20.4,,,,,8 minutes at 4 threads
closure_td_gplace,closure RTL 136116 cells,timing-driven global placement (columns from a first placement),-193.3,-6794.4,,,,,,53 minutes at 10 threads; worst a 26-gate accumulator add in the tap updater
closure_place,closure RTL 136116 cells,placement and setup repair (columns from a first placement),-19.1,-142.3,-19.6,,,,,7 minutes at 8 threads; ideal clocks
closure_cts,closure RTL 136116 cells,tree with setup and hold repair (columns from a first placement),-29.5,-611.4,-0.4,,,,57.42%,2106 HB4xp67 hold buffers (161 scan; 317 SRAM; 1628 functional); TT clock slew 33.5 ps; SRAM lead -7.8 to 30.9 ps at SS; 18 minutes
closure_groute_stopped_firm,closure RTL 136116 cells,global route with repair (stopped),-208.2,,-14.5,0,,,,first route 1156882 um of wire and 20.86%; setup repair's legalizing tried to move a FIRM sliced register (ODB-0359)
closure_groute_stopped_dont_touch,closure RTL 136116 cells,global route with repair (stopped),-208.2,,-14.5,0,,,,sliced registers marked not to be touched; electrical repair could not buffer ahead of one (RSZ-3006)
routed_eco_setup_stopped,frozen RTL 138005 cells,timing ECO with setup repair on the routed database of 1c3dc2d (stopped),-60.4,-5600.0,,,,,,buffering move could not build a tree from the guides (RSZ-0074) after 6 min 51 s and 4.9 GB
closure_groute,closure RTL 136116 cells,global route with repair (columns from a first placement),-55.0,-2381.5,1.2,0,,141729,57.48%,repair reached +10.0 ps before legalizing and the incremental route; 204 more hold buffers; 1156882 um of wire; 20.86%; 62 minutes at 12 threads
closure_cts_spaced,closure RTL 136116 cells,tree with buffers at most 40 um apart (no wire split after it),-25.7,-703.7,2.0,,,,,register insertion 366 to 444 ps at SS (was 386 to 554); 1613 hold buffers; clock pin slew 35.0 ps at SS; -balance_levels alone changed nothing
closure_groute_spaced,closure RTL 136116 cells,global route with repair from the tree with buffers 40 um apart,-65.5,-653.0,-2.3,0,,,,first route -54.2 ps; repair reached +10.0 ps before legalizing and the incremental route; 1149962 um of wire; 20.74%; 40 minutes at 12 threads; worst ends at tap_updater.write_queue.entries[0][80]
closure_groute_probe,closure RTL 136116 cells,global route stage with a report after each step (tree of 56120f3; stopped in the incremental route),-20.6,,,,,,,first route -54.2; after electrical repair -55.6; setup repair +10.0; returning 23 widened sliced registers to their width -20.6; 4 threads
closure_droute_stopped,closure RTL 136116 cells,detailed route of closure_groute_spaced (stopped in iteration 2),,,,,,,,40792 violations after iteration 0 (39 min) and 5190 after iteration 1 (48 min); router peak 46.5 GB at 12 threads with both corners' Liberty loaded; the machine swapped 11 GB; stopped to free the machine for the rebuilt stages
closure_place_nowiden,closure RTL 136116 cells,placement with setup repair barred from wider scan flops,12.3,0.0,,,,137810,56.36%,same global placement as closure_groute_spaced; 10 min at 3 threads
closure_cts_nowiden,closure RTL 136116 cells,tree with setup repair barred from wider scan flops,7.7,0.0,3.1,,,140892,57.33%,1627 HB hold buffers; clock pin slew 35.0 ps at SS; 19 min at 3 threads
closure_groute_nowiden,closure RTL 136116 cells,global route with setup repair barred from wider scan flops,-10.1,-34.1,-4.2,0,,141189,57.38%,first route -191.0 (-60.4 after electrical repair); setup repair +10.0; 56 hold buffers; 1154961 um of wire; 20.87%; worst ends at tap_updater.write_queue.entries[0][81]; layout check all pass (5920 sliced registers within one site); 45 min at 12 threads
closure_droute_nowiden,closure RTL 136116 cells,detailed route of closure_groute_nowiden with extracted SPEF read back,-20.7,-35.4,-8.4,,0,,,40182/5281/3415/109/1/0 violations over iterations 0 to 4; 922525 um of wire; 1510990 vias; 2 h 14 min of routing at 12 threads; router peak 47.7 GB (stage maximum resident 48.8 GB); 200 drivers without parasitics
closure_signoff_timing,closure RTL 136116 cells,sign-off --only timing placement grid antenna on the final database of closure_droute_nowiden,-20.7,-35.4,-3.7,,,,,3 of 42503 endpoints miss setup and 14 miss hold; 245 pins over 0.32 ns slew at SS (worst 0.387 ns); placement grid parasitics corners clocks sdc constrained exceptions pass (clock slew 31.0 ps at TT; port skew 43.7 ps); 1 h 23 min at 3 jobs
closure_eco_stopped,closure RTL 136116 cells,timing ECO on closure_droute_nowiden (stopped in its route),,,,,,,,setup repair resized 27 cells (+10.2 ps on the SPEF); 87 HB hold buffers (+4.0 ps); 253 nets rerouted; route stopped 30 min in with DRT-1231 on decoder.polarity[3][2]/SE (an untouched cell); stage 55 min 50 s at 8 threads; maximum resident 44.9 GB
closure_eco_route_retry,closure RTL 136116 cells,second attempt of the ECO route with the first failing pin's net removed (by hand),,,,,,,,528 violations after iteration 0 (31 min) and 65 after iteration 1; stopped in iteration 2 with DRT-1231 on correlator.first_metric.rows_held[52]/SI (untouched cell) after 80 min; router peak 46.5 GB at 12 threads
closure_eco_vt,closure RTL 136116 cells,timing ECO by threshold-voltage swaps on closure_droute_nowiden (flow of 40bba08),3.0,0.0,-8.4,,,141189,,flow's routed timing on the droute SPEF; 16 setup swaps and 47 hold swaps; no cell added or moved; hold -8.4 ps is scan_in[3] in the two-corner session (sign-off -0.3 ps); 10 min 43 s at 4 threads; 3.9 GB
closure_signoff_whole,closure RTL 136116 cells,whole sign-off run (make signoff) on the final database of closure_eco_vt,3.0,0.0,-0.3,,0,141189,20316,SIGNOFF FAIL: 26 passed; failed rtl (stale pending row only) and record (figures moved from the routed pass's); open slack (hold -0.3 ps at FF on scan_in[3] to an SI pin) and electrical (245 pins over 0.32 ns at SS on eleven nets); routing drc lvs equiv gatesim clocks ir (VDD 1.27% VSS 2.41%) power (112.8 mW) pass; 1 h 36 min at 10 jobs
closure_eco_vt_ports,closure RTL 136116 cells,timing ECO by threshold-voltage swaps with port paths on closure_droute_nowiden (flow of 146436e),3.0,0.0,-0.1,,,141189,,16 setup and 61 hold swaps (14 new on port paths); flow hold -0.1 ps on scan_in[3] in the two-corner session; 13 min 8 s at 4 threads; 3.9 GB
closure_signoff_eco2,closure RTL 136116 cells,sign-off --only timing drc lvs on the final database of closure_eco_vt_ports,3.0,0.0,1.2,,0,141189,,every slack item passes (setup +3.0 ps SS; hold +1.2 ps FF +8.0 TT +17.8 SS in both modes); slack failed only on the stale upt:slack row (removed); electrical open (245 pins at SS); drc lvs clocks sdc constrained exceptions corners parasitics pass; 1 h 18 min at 6 jobs
next_ci,frozen RTL with register-keeping synthesis (136116 cells),.ci/run on a fresh clone of fe2e983 at 8 threads,,,,,,,,passed in 13 min 32 s beside a timing-driven global placement; synthesis 2:12; power grid 2:03; global placement 5:12; mutants 385 s
next_groute_rounds,frozen RTL with register-keeping synthesis (136116 cells),global route with a second repair round (flow of fe2e983),10.0,0.0,4.2,0,,141993,57.51%,round 1 -36.0 ps after legalization moved cells up to 17.6 um; round 2 with the incremental route open +10.0 ps; 7 pins over 320 ps slew at SS on three nets (probe); 30 min 54 s at 12 threads; its detailed route was stopped after 17 min
next_groute_slew,frozen RTL with register-keeping synthesis (136116 cells),global route with slew repair in the later rounds (flow of 3b6aa56),10.0,0.0,4.2,0,,142022,57.52%,round 2 repaired 17 slew misses under the 20% margin with 29 buffers; no slew or capacitance miss at the end; 29 min 51 s at 12 threads
next_droute,frozen RTL with register-keeping synthesis (136116 cells),detailed route of next_groute_slew with extracted SPEF read back,-21.0,-35.0,-5.9,,0,142022,,40972/5407/3419/72/4/3/3/0 violations over iterations 0 to 7; 936800 um of wire; 1525538 vias; 1 h 26 min of routing at 8 threads; router peak 47.6 GB (stage maximum resident 48.7 GB); swap file added by hand during the route; 208 drivers without parasitics
next_eco_1,frozen RTL with register-keeping synthesis (136116 cells),timing ECO by flavour swaps on next_droute (flow of 3b6aa56),4.6,0.0,2.0,,,142022,57.52%,8 setup and 29 hold swaps; constraints read before the SPEF; 7 min 48 s at 12 threads; 3.9 GB
next_signoff_1,frozen RTL with register-keeping synthesis (136116 cells),whole sign-off run (make signoff with --record) on the final database of next_eco_1,-0.35,-0.63,2.0,,0,142022,20394,SIGNOFF FAIL: 27 passed; failed slack (setup -0.35 ps at SS on 3 endpoints from mac_ready); open electrical (2 pins at 326.9 ps at SS on one net); clock slew 30.35 ps at TT; port skew 34.8 ps; IR VDD 1.26% VSS 2.41%; power 112.9 mW; 1 h 17 min at 12 jobs
next_eco_2,frozen RTL with register-keeping synthesis (136116 cells),timing ECO with the SPEF read before the constraints and a slew pass on next_droute (flow of 7d62723),3.7,0.0,2.0,,,142022,57.52%,2 slew swaps (326.9 to 285.9 ps); 14 setup swaps on 6 endpoints; 29 hold swaps; no cell moved or added; 7 min 38 s at 8 threads; 3.9 GB
next_signoff_2,frozen RTL with register-keeping synthesis (136116 cells),whole sign-off run (signoff run --record) on the final database of next_eco_2,3.1,0.0,2.0,,0,142022,20394,SIGNOFF PASS: 29 passed; setup +3.1 ps SS +85.0 TT +127.8 FF; hold +2.0 ps FF; worst slew 285.9 ps at SS; clock slew 30.35 ps at TT; port skew 34.8 ps; IR VDD 1.26% VSS 2.41%; power 112.9 mW; project checks beside it all passed; 1 h 1 min at 11 jobs
router_probe_arena2,frozen RTL with register-keeping synthesis (136116 cells),detailed router alone to the end of iteration 0 on next_groute with MALLOC_ARENA_MAX=2,,,,,,,,stopped: pin access not done after 31 min at 8 threads (7 min 31 s with the default allocator)
router_probe_jemalloc,frozen RTL with register-keeping synthesis (136116 cells),detailed router alone to the end of iteration 0 on next_groute with jemalloc,,,,,,,,iteration 0: 12.7 GB at 10%; 26.6 GB at 20%; 7.1 GB at 30% after the first batch ended; 23.5 GB at 40% (8378 violations as in next_droute); stopped by the kernel at 33.6 GB when a whole sign-off run started beside it; 7 threads
ci_19f3e9f,frozen RTL,.ci/run on a fresh clone with an empty HOME (commit 19f3e9f),,,,,,,,passed in 11 min 29 s at 6 threads; maximum resident size 2.7 GB
release_droute,frozen RTL with register-keeping synthesis (136116 cells),detailed route in make signoff from a clean checkout of 19f3e9f (jemalloc; 8 threads),-33.1,-59.7,-2.8,,0,142031,57.52%,routed timing with the SPEF read before the constraints; 1 h 02 min 29 s of routing; router peak 43744 MB (time); machine memory in use at most 43.8 GB of 48.3 GB; no swap
release_eco,frozen RTL with register-keeping synthesis (136116 cells),timing ECO in make signoff from a clean checkout of 19f3e9f,3.2,0.0,2.1,,,142031,57.52%,2 slew swaps (3 pins over 313.6 ps); 17 setup swaps on 7 endpoints; 35 hold swaps on 25 endpoints; no cell moved or added; 5 min 39 s at 8 threads; 3.9 GB
release_signoff,frozen RTL with register-keeping synthesis (136116 cells),make signoff THREADS=8 SIGNOFF_JOBS=11 from a clean checkout of 19f3e9f and an empty build folder (release 1.0),2.5,0.0,2.1,,0,142031,20395,SIGNOFF PASS: 30 passed; setup +2.5 ps SS +85.3 TT +127.8 FF; hold +2.1 ps FF; worst slew 303.3 ps at SS; clock slew 30.50 ps at TT; port skew 34.5 ps; IR VDD 1.25% VSS 2.40%; power 112.9 mW; record within 2% of next_signoff_2; project checks and hand-off views passed; sign-off 60 min at 11 jobs; make 3 h 48 min
ci_889d5f9,frozen RTL,.ci/run on a fresh clone with an empty HOME (commit 889d5f9),,,,,,,,passed in 11 min 13 s at 8 threads
area_1_0,release 1.0 RTL (136116 cells),clock tree (make cts THREADS=8 on an empty build folder; flow of bb3c973),10.8,0.0,2.3,,,149752,57.36%,rebuilt for the area record; placement +9.4 ps as in the release run; cell area by kind in runs/area_1_0.rst
xp_1_0,release 1.0 RTL mapped with every *xp* cell allowed (135127 cells),placement on its derived core 286.308 x 190.620 um (6 threads),-199.9,-2056.3,,,,141273,57.26%,global placement -342.1 ps with ideal clocks; worst path the even lane's slicer through xp-only cells that repair cannot size up
trial_1_1a,release 1.1 candidate (134768 cells; slicers mapped with small sizes),global route on core 281.394 x 187.920 um (8 threads; flow of the 1.1 freeze without SYNTH_FULL_SIZE_MODULES),-88.3,-1041.3,0.5,0,,141833,57.38%,placement -88.3 ps (all failing endpoints in the lanes' slice stage); after the tree -60.9 ps (TNS -373.4) and hold +0.5 ps with 860 hold buffers; global route overflow 0 at 21.33% usage; first gplace read -536.7 ps with one sliced register 190 um off its column (slice search fault fixed)
trial_1_1b,release 1.1 frozen RTL (134746 cells),placement on core 281.610 x 187.920 um (7 threads),-12.1,-37.9,,,,142266,57.47%,slicers mapped with x1 and larger sizes; global placement -276.3 ps (ideal clocks); SLVT 1.4%; worst path the even lane's slicer weight
ci_c92f75e,release 1.1 frozen RTL,.ci/run on a fresh clone with an empty HOME (commit c92f75e; 8 threads beside a 7-thread global route),,,,,,,,passed in 9 min 51 s; gplace checks 56.15% and 3936 of 3936 sliced registers in place; mutants 30 of 30 and 18 of 20
trial_1_1b_cts,release 1.1 frozen RTL (134746 cells),clock tree on core 281.610 x 187.920 um (7 threads),3.4,0.0,0.9,,,,,675 hold buffers (none on SRAM inputs); clock report with placement parasitics: SRAM input hold +3.8 ps; TT clock slew check failed (151.4 ps on writer.low_half[57]; SRAM clock pins up to 130.3 ps)
trial_1_1b_groute,release 1.1 frozen RTL (134746 cells),global route on core 281.610 x 187.920 um (7 threads),-0.9,-0.9,4.0,0,,140975,,overflow 0 at 21.25% usage; 1044401 um of wire; 48 min 23 s; detailed route started at 8 threads
trial_1_1c_cts,release 1.1 frozen RTL (134746 cells) with the clock tree fixes of design review A15,clock tree on the placement of trial_1_1b (6 threads),3.4,0.0,0.3,,,,,693 hold buffers (none on SRAM inputs); 3 registers moved from trunk to leaf nets; 9 SRAM clock pins with a second tap buffer; clock report with placement parasitics: SRAM input hold +3.6 ps and SRAMs 6.1 to 50.4 ps ahead at SS; TT clock slew check passed (registers 24.8 ps; SRAM clock pins up to 31.5 ps)
trial_1_1c_groute,release 1.1 frozen RTL (134746 cells) with the clock tree fixes of design review A15,global route of trial_1_1c_cts (6 threads),1.2,0.0,3.7,0,,,,TT clock slew check with global-route parasitics passed (registers 29.9 ps; SRAM clock pins up to 33.3 ps) where trial_1_1b read 179.5 and 176.5 ps
release_1_1_first,release 1.1 (134746 cells),make signoff from a clean clone of 954592a and an empty build folder (8 threads; 3 h 45 min),3.9,0.0,-7.7,0,0,144979,,SIGNOFF FAIL: hold at FF -7.7 ps on 11 SRAM inputs of taps[1] and taps[3]; port skew 49.6 ps against 47.05 on taps[3].sram.chip_enable_q; 27 checks passed; project checks passed; router peak 40045 MB
release_1_1,release 1.1 (134746 cells),make signoff at ca53b10 on the build folder of release_1_1_first (stages to the swap ECO up to date; hold ECO to sign-off built; 1 h 18 min),3.9,0.0,2.1,0,0,145007,,SIGNOFF PASS with 29 checks; die 54967 um2; port skew 44.1 ps; TT clock slew 28.2 ps; IR 2.36%; power 102.0 mW (estimate); 3 leaf buffers to SL and 28 hold buffers; hold ECO router peak 39006 MB
release_1_1_clean,release 1.1 (134746 cells),make signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record from a clean clone of ecada28 and an empty build folder (release 1.1; 4 h 22 min),3.9,0.0,2.1,0,0,145007,,SIGNOFF PASS with 29 checks; project checks passed; final DEF and netlist byte-identical to release_1_1; 82 of 83 sign-off figures equal (RTL simulation time differs); runs/signoff.csv written unchanged; die 54967 um2; router peak 40000 MB (detailed route) and 39088 MB (hold ECO); sign-off 40 min at 11 jobs
release_1_2,release 1.2 (137922 cells),make signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record from a clean clone of b650e05 and an empty build folder; swap ECO stopped on an output port; continued at a4c5ac7 and 9c5b6b1 from the swap ECO and the hold ECO,9.2,0.0,0.2,0,0,148558,,SIGNOFF FAIL on clocks with 28 checks passed (port skew 68.2 ps at SS and 77.2 ps at FF against 47.05 at taps[3].sram.chip_enable_q); project scan check failed on chain 6 (restitch fork; flow fixed at 25d5e9f); output1140 sized to BUFx4 for mac_data[20] slew; router peak 40678 MB
release_1_2_cts,release 1.2 (137922 cells),make signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record with the flow of 9380b00 and checks at 4086d28 from the clock tree on release_1_2's placed database (a fresh make to placement at 9380b00 reproduced it byte for byte),14.7,0.0,2.2,0,0,148548,17812.7,SIGNOFF PASS with 29 checks; project checks passed (scan chains 8 x 2309 flops); port skew 19.5 ps at SS; TT clock slew 32.2 ps; IR 2.35% (estimate); power 104.6 mW (estimate); no leaf swap and no hold buffer in the hold ECO; output1140 sized to BUFx4; router peak 39750 MB
