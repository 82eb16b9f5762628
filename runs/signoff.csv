name,figure,value
upt,bench_symbol_cycles,1245.5
upt,cell_area_um2,17355.4
upt,core_area_um2,52920.2
upt,die_area_um2,54967.2
upt,excepted_endpoints,0
upt,exceptions,2
upt,hold_slack_ns,0.002127
upt,period_ns,0.941
upt,power_mw,102.032
upt,setup_slack_ns,0.003911
upt,synth_cells,134736
upt,timed_endpoints,74298
upt,wire_length_um,834321
