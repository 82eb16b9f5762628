# Timing ECO of routed upt, second session: detailed route of the nets whose
# wires the repair removed (flow/eco.tcl). Like the detailed route, this
# session reads the database alone; extraction and timing follow in
# flow/routed_timing.tcl.
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/eco
read_db $out/upt_eco_placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires before the detailed route"
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -verbose 1

# The database is written before any extraction, which would drop the
# router's patches.
write_db $out/upt_eco.odb
