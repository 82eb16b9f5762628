name,figure,value
upt,bench_symbol_cycles,1245
upt,cell_area_um2,21206.1
upt,core_area_um2,59084.2
upt,die_area_um2,61245.8
upt,excepted_endpoints,0
upt,exceptions,2
upt,hold_slack_ns,-0.000102
upt,period_ns,0.941
upt,power_mw,113.352
upt,setup_slack_ns,-0.060384
upt,synth_cells,137995
upt,timed_endpoints,85638
upt,wire_length_um,806572
