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
