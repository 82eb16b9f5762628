# Global placement of upt: slice columns, pins by edge and scan chains
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/gplace
file mkdir $out
set design_input $::env(BUILD_DIR)/pdn/upt_pdn.odb
source flow/upt_setup.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# slice columns
source flow/slice_place.tcl

# first placement, then pins and chains by location
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers M4 -ver_layers M5
source flow/scan.tcl
scan_stitch_chains $::env(SCAN_CHAINS)

# port buffers
# Every port meets one buffer placed at its pin, so that the port's load and the
# path inside the block do not depend on where the logic lands.
buffer_ports

# global placement
# CI places without the timing-driven passes, whose virtual repair takes most of
# the stage's 45 minutes at this size.
if {$::env(GPLACE_TIMING_DRIVEN)} {
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
} else {
    global_placement -routability_driven -density $::env(PLACE_DENSITY)
}

# The scan swap and the placer's buffers leave new supply pins unconnected.
global_connect

# the checks that gate a landing
# Every endpoint must be constrained and every constraint must match something.
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $out/check_setup.txt
if {[file size $out/check_setup.txt] > 0} {
    puts [exec head -40 $out/check_setup.txt]
    error "global placement: check_setup reports problems, see $out/check_setup.txt"
}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "global placement: $unplaced macros are not fixed"
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    error "global placement: $floating supply pins are not connected"
}
report_worst_slack -max
report_tns -max

write_db $out/upt_gplaced.odb
