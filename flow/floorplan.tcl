# Floorplan of upt: outline, macros, pins, rows and taps
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

set design_input $::env(BUILD_DIR)/synth/upt_synth.v
source flow/upt_setup.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# The swap comes first, so that the outline is sized for the scan netlist.
source flow/scan.tcl
scan_replace_flops [[ord::get_db] findMaster $::env(SCAN_FLOP)]

# outline
# Standard cells, taps and macros fill the core to the starting utilization. Every
# row piece ends in two taps, and the macros cut the rows into more pieces: three
# blocks of abutting macros on the north edge, three on the south edge and the map.
# Inside a piece the taps stand about 4 x TAP_DISTANCE_UM apart in each row.
set site {}
foreach lib [[ord::get_db] getLibs] {
    if {$site eq ""} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set halo $::env(MACRO_HALO_UM)
set tall [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set short [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set cut_rows [expr {(3 * ($tall + 2 * $halo) + 3 * ($tall + $halo) + ($short + $halo)) / $row_height}]
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area / $aspect)}]
    set width [expr {$height * $aspect}]
    set rows [expr {$height / $row_height}]
    set taps [expr {2 * ($rows + $cut_rows) + $rows * $width / (4.0 * $::env(TAP_DISTANCE_UM))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set rows [expr {2 * round($height / $row_height / 2)}]
set derived_height [expr {$rows * $row_height}]
set derived_width [expr {$site_width * round($core_area / $derived_height / $site_width)}]
puts [format "derived core %.3f x %.3f um" $derived_width $derived_height]

# The outline was fixed at RTL freeze and never grows, so a later netlist fills
# it a little fuller. One that would start more than a point over the starting
# utilization, the floorplan check's tolerance, stops the flow here.
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set frozen_fill [expr {$derived_width * $derived_height * $utilization / ($core_width * $core_height)}]
puts [format "frozen core %.3f x %.3f um, filled to %.2f%%" $core_width $core_height [expr {100.0 * $frozen_fill}]]
if {$frozen_fill > $utilization + 0.01} {
    error "floorplan: the netlist needs a core of [format %.3f $derived_width] x [format %.3f $derived_height] um, which would fill the frozen $core_width x $core_height um to [format %.2f [expr {100.0 * $frozen_fill}]]%"
}
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tie cells
# Synthesis gives each constant one tie cell for the whole die, and one of them
# drove 804 pins in the first routed layout. Each load gets a tie cell of its own,
# which global placement puts beside it.
foreach {tie} [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

set summary [format "cells %.1f um2, macros %.1f um2, taps about %d\ncore %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
    $cell_area $macro_area [expr {round($taps)}] $core_width $core_height $die_width $die_height \
    [expr {$die_width / $die_height}]]
puts $summary

# macros
# The symbol buffer stands on the north edge from the west, as two pairs whose pin
# edges face each other across a channel. The loop state and the taps stand on the
# south edge and end at the east, and the map sits below the symbol buffer.
proc macros_like {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set symbol_buffer [macros_like $::env(SYMBOL_BUFFER_MACROS)]
set tap_memories [macros_like $::env(TAP_MACROS)]
set loop_state [macros_like $::env(LOOP_STATE_MACROS)]
set minislot_map [macros_like $::env(MAP_MACROS)]
if {[llength $symbol_buffer] != 4 || [llength $tap_memories] != 4 ||
    [llength $loop_state] != 1 || [llength $minislot_map] != 1} {
    error "macro query found $symbol_buffer / $tap_memories / $loop_state / $minislot_map"
}

set sram [[$block findInst [lindex $symbol_buffer 0]] getMaster]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set gap $::env(MACRO_EDGE_GAP_UM)
set channel $::env(PIN_CHANNEL_UM)
set north_y [expr {$margin + $core_height - $macro_height}]
set west_x [expr {$margin + $gap}]
set north_end [expr {$west_x + 4 * $macro_width + 2 * $channel}]
set south_x [expr {$margin + $core_width - $gap - 5 * $macro_width - 2 * $channel}]

set placements {}
foreach name $symbol_buffer offset {0 1 1 2} orient {MY R0 MY R0} index {0 1 2 3} {
    set x [expr {$west_x + $index * $macro_width + $offset * $channel}]
    lappend placements $name $x $north_y $orient
}
foreach name [concat $loop_state $tap_memories] offset {0 0 1 1 2} orient {MX R180 MX R180 MX} index {0 1 2 3 4} {
    set x [expr {$south_x + $index * $macro_width + $offset * $channel}]
    lappend placements $name $x $margin $orient
}
lappend placements [lindex $minislot_map 0] $west_x $margin R180
foreach {name x y orient} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# pins
# FFT on the west below the symbol buffer and above the map, demapper on the east
# above the taps, MAC on the north east of the symbol buffer, and the rest on the
# south between the map and the loop state.
proc ports_like {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

set map_box [[$block findInst [lindex $minislot_map 0]] getBBox]
set map_top [expr {[$map_box yMax] / double($dbu)}]
set map_east [expr {[$map_box xMax] / double($dbu)}]
set south_top [expr {$margin + $macro_height}]
set pin_clearance 2
set fft_region [format "left:%.3f-%.3f" [expr {$map_top + $pin_clearance}] [expr {$north_y - $pin_clearance}]]
set dmp_region [format "right:%.3f-%.3f" [expr {$south_top + $pin_clearance}] [expr {$die_height - $pin_clearance}]]
set mac_region [format "top:%.3f-%.3f" [expr {$north_end + $pin_clearance}] [expr {$die_width - $pin_clearance}]]
set_io_pin_constraint -pin_names [ports_like {fft_*}] -region $fft_region
set_io_pin_constraint -pin_names [ports_like {dmp_*}] -region $dmp_region
set_io_pin_constraint -pin_names [ports_like {mac_*}] -region $mac_region

# The clock enters at the neck between the two macro groups. Reset, scan enable and
# the scan pairs follow it westwards, each chain's pair in order.
set m5_pitch 0.048
set m5_offset 0.012
proc on_track {x pitch offset} {
    return [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
}
set clock_x [on_track [expr {($north_end + $south_x) / 2}] $m5_pitch $m5_offset]
set south_west [expr {$map_east + $pin_clearance}]
set x $clock_x
foreach name [list clk rst_n scan_en] {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x $m5_pitch $m5_offset] 0] \
        -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x - 2.0}]
}
set pair_step [expr {($x - $south_west) / $::env(SCAN_CHAINS)}]
for {set chain [expr {$::env(SCAN_CHAINS) - 1}]} {$chain >= 0} {incr chain -1} {
    foreach name [list "scan_out\[$chain\]" "scan_in\[$chain\]"] {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x $m5_pitch $m5_offset] 0] \
            -pin_size {0.024 0.4} -force_to_die_boundary
        set x [expr {$x - $pair_step / 2.0}]
    }
}
puts [format "pins: FFT %s, demapper %s, MAC %s, clock at x = %.3f" $fft_region $dmp_region $mac_region $clock_x]

# rows and taps
# Rows stop one halo short of every macro. Each short row beside a macro gets an
# end tap on both ends, which keeps every cell within reach of a tap.
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# result
set used 0.0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
    }
}
set start_utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set summary "$summary\ntaps $tap_count, utilization [format %.2f $start_utilization]%"
puts $summary
set handle [open $out/outline.txt w]
puts $handle [format "die 0 0 %.3f %.3f" $die_width $die_height]
puts $handle [format "core %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] \
    [expr {$margin + $core_height}]]
puts $handle [format "utilization %.2f" $start_utilization]
foreach {name x y orient} $placements {
    set box [[$block findInst $name] getBBox]
    puts $handle [format "macro %s %s %.3f %.3f" $name [[$block findInst $name] getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $handle
report_design_area
write_db $out/upt_floorplan.odb
