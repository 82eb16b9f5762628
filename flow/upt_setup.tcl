# Libraries, corners, design and parasitics for upt
# The caller sets design_input to the synthesized netlist or to a database.

suppress_message STA 1212
suppress_message STA 1111

# corners
# SS at 0.63 V, 100 C times setup and FF at 0.77 V, 0 C times hold. The SRAMs have
# one typical view, which serves both.
define_corners ss ff
foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
    read_liberty -corner ff $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $design_input
    link_design $::env(DESIGN)
}

# cells the resizer may not use
set_dont_use $::env(OPENROAD_DONT_USE)
unset_dont_use $::env(OPENROAD_USE)

# wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree runs on M5 at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# M8 and M9 carry the grid and have no resistance in the platform, which stops
# power grid analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# parasitics of a routed database
# OpenRCX writes its segments into the database, where the timer does not see
# them, so they are written to a SPEF and read back for each corner. The platform
# leaves the cut layers without resistance for extraction. They get its own via
# values (setRC.tcl) in ohms. Extraction also drops the detailed router's patches
# from the database, so a database is always written before it.
proc extract_to_spef {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

proc read_corner_spef {spef} {
    if {![file readable $spef]} {
        error "parasitics: $spef is missing"
    }
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    report_parasitic_annotation
}
