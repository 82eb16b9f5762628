# Timing ECO of routed upt: hold and setup repair on extracted parasitics, then
# an incremental global route of the nets that the repair touched
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/eco
file mkdir $out
set design_input $::env(BUILD_DIR)/droute/upt_routed.odb
source flow/upt_setup.tcl
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(GROUTE_ADJUSTMENT)
source flow/slice_masters.tcl

# parasitics of the routed layout
read_corner_spef $::env(BUILD_DIR)/droute/upt_routed.spef
report_worst_slack -max
report_worst_slack -min

# cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst [list [$inst getMaster] [$inst getLocation]]
}

# repair
# Global routing stays open, so that the nets that the repair touches get new
# guides and the rest keep theirs.
global_route -start_incremental
# Setup repair here only resizes and swaps flavours. Its buffering moves build
# trees from the global route, which a routed database holds only as guides, and
# stopped with RSZ-0074 (a net's route reached 1 of its 17 pins). Hold repair
# comes after it, so that a resized cell's faster path is seen by hold repair.
if {$::env(REPAIR_SETUP)} {
    repair_setup_in_slices -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
        -max_passes $::env(REPAIR_SETUP_PASSES) -skip_buffering -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5 -verbose
restore_slice_masters

# Only new and resized cells may move. The others are locked while the
# legalizer runs and released after.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $inst] 0] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    write_db $out/upt_eco_failed.odb
    error $message
}

# The wires of every net on a new, resized or moved cell are removed, and
# those nets are routed again.
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets to route again"
# Read back from the guides of a routed database, the global route reports
# congestion that the first global route (no overflow) and the detailed route
# (no violation) did not have. The few new nets are routed through it, and the
# detailed router settles them.
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
global_connect

# The detailed route runs in a session of its own (flow/eco_route.tcl), which
# holds no timing graph or resizer beside the router's own data.
write_db $out/upt_eco_placed.odb
