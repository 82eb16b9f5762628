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

# Pins on which an earlier attempt stopped without an access point (DRT-1231,
# on cells that the repair did not touch): the wires of their nets are removed
# too, so that the router takes those pins' access afresh.
set reroute_file $out/reroute_pins.txt
set rerouted 0
if {[file readable $reroute_file]} {
    set handle [open $reroute_file]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {$name eq ""} {
            continue
        }
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $name"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    close $handle
}
puts "eco: wires of $rerouted more nets removed for pins without access"
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) \
    -verbose 1

# The database is written before any extraction, which would drop the
# router's patches.
write_db $out/upt_eco.odb
