# Hold ECO of routed upt, second session: the router lays the touched nets
# The session reads the database alone, like the detailed route stage, and the
# router keeps every wire that is already there (flow/eco_hold.tcl).
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/eco_hold
read_db $out/upt_eco_hold_placed.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -verbose 1
write_db $out/upt_eco_hold.odb
