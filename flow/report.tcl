# Placed timing and area of upt in one mode (MODE is func or shift) after STAGE
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set out $::env(BUILD_DIR)/$stage
set databases {gplace upt_gplaced place upt_placed cts upt_cts groute upt_grouted final upt}
set design_input $out/[dict get $databases $stage].odb
source flow/upt_setup.tcl
set ::clock_tree_built [expr {$stage in {cts groute final}}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics of the stage, ahead of the constraints, so that the port budgets'
# reference pin, the register nearest the mean clock arrival, is chosen on the
# stage's wires (design review, finding L13). The final database's parasitics
# come from the platform's extraction rules, as the finishing stage wrote them.
switch $stage {
    groute {
        estimate_parasitics -global_routing
    }
    final {
        read_corner_spef $out/upt.spef
    }
    default {
        estimate_parasitics -placement
    }
}
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out/report_$mode.txt w]

# timing at SS, clocks still ideal
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $handle [format "mode %s, clock period %s ps" $mode [get_property [get_clocks clk] period]]
puts $handle [format "setup worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
puts $handle [format "hold worst slack %.1f ps%s" $hold \
    [expr {$::clock_tree_built ? "" : " (ideal clocks, before hold repair)"}]]
sta::redirect_string_begin
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
set path [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose
set setup_check [sta::redirect_string_end]
puts $handle "check_setup:\n$setup_check"

# cells
set cells 0
set macros 0
set taps 0
set scan_flops 0
set clock_gates 0
set used 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        set used [expr {$used - [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        continue
    }
    incr cells
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match SDFH* $name]} {
        incr scan_flops
    }
    if {[string match ICG* $name]} {
        incr clock_gates
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts $handle [format "cells %d (scan flops %d, clock gates %d), taps %d, macros %d" \
    $cells $scan_flops $clock_gates $taps $macros]
puts $handle [format "utilization %.2f%% of %.1f um2" [expr {100.0 * $used / $core_area}] $core_area]
dict for {flavour count} $flavours {
    puts $handle [format "%-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $handle "\nworst setup path at SS:\n$path"
close $handle
puts [exec head -8 $out/report_$mode.txt]

# picture, with the supply grid hidden
if {$mode eq "func"} {
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $out/upt_$stage.png
}
