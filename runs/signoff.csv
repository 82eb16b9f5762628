name,figure,value
upt,bench_symbol_cycles,1245
upt,cell_area_um2,21415.4
upt,core_area_um2,59084.2
upt,die_area_um2,61245.8
upt,synth_cells,137995
upt,wire_length_um,0
