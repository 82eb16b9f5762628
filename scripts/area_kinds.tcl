# Cell area of a placed database by kind of cell, for the area record
# openroad -exit scripts/area_kinds.tcl with DB set to the database

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kind of an instance, from its master and, for cells that the flow adds, its name.
# Synthesis names its cells _N_ and its registers after the RTL; the flow's own
# cells carry the prefix of the step that made them.
proc kind_of {name master} {
    set cell [$master getName]
    if {[$master isBlock]} { return "SRAM macro" }
    if {[string match TAPCELL* $cell]} { return "tap and end cap" }
    if {[string match FILL* $cell] || [string match DECAP* $cell]} { return "filler" }
    if {[string match TIE* $cell]} { return "tie" }
    if {[string match ICG* $cell]} { return "clock gate" }
    if {[string match SDF* $cell]} { return "scan flop" }
    if {[string match DFF* $cell]} { return "flop without scan" }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match cts* $name]} {
        return "clock tree buffer"
    }
    if {[string match hold* $name]} { return "hold buffer" }
    set from_synthesis [expr {[regexp {^_\d+_$} $name] || [string first . $name] >= 0}]
    set family other
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set family "buffer or inverter"
    } elseif {[regexp {^(XOR|XNOR|MAJ|FA|HA)} $cell]} {
        set family "adder cell (XOR, MAJ)"
    } elseif {[regexp {^(AO|OA|A2O|O2A)} $cell]} {
        set family "and-or cell (mux, carry)"
    } else {
        set family "simple gate"
    }
    if {$from_synthesis} {
        return "$family, synthesis"
    }
    return "$family, repair"
}

set area {}
set count {}
set total 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of [$inst getName] $master]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict incr count $kind
    if {![dict exists $area $kind]} { dict set area $kind 0.0 }
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    set total [expr {$total + $cell_area}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "%-36s %8s %10s %7s" kind cells "area um2" "% core"]
foreach kind [lsort [dict keys $area]] {
    puts [format "%-36s %8d %10.1f %7.2f" $kind [dict get $count $kind] [dict get $area $kind] \
        [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
puts [format "%-36s %8d %10.1f %7.2f" total [llength [$block getInsts]] $total [expr {100.0 * $total / $core_area}]]
puts [format "core %.3f x %.3f um (%.0f um2)" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
