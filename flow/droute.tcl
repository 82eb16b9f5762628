# Detailed routing of upt
# The router's session reads the database alone, with no Liberty, constraints
# or timing graph beside the router's own data, which sets the stage's peak
# memory. Extraction and timing follow in a session of their own
# (flow/routed_timing.tcl).
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/droute
file mkdir $out
read_db $::env(BUILD_DIR)/groute/upt_grouted.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# every net with two pins or more needs a guide from the global route
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![llength [$net getGuides]]} {
        incr unguided
    }
}
if {$unguided} {
    error "droute: $unguided nets have no global route"
}

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -verbose 1

# The ASAP7 LEFs carry no antenna areas, so this finds nothing that the kit's
# rules would flag. It is run to keep the report.
check_antennas -report_file $out/antenna.rpt

write_db $out/upt_routed.odb
