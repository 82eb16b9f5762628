name,figure,value
upt,bench_symbol_cycles,1171
upt,cell_area_um2,17812.7
upt,core_area_um2,52920.2
upt,die_area_um2,54967.2
upt,excepted_endpoints,0
upt,exceptions,2
upt,hold_slack_ns,0.002151
upt,period_ns,0.941
upt,power_mw,104.574
upt,setup_slack_ns,0.01466
upt,synth_cells,137912
upt,timed_endpoints,76710
upt,wire_length_um,852413
