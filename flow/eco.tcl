# Timing ECO of routed upt by threshold-voltage swaps
# The kit's R, L and SL flavours of a cell differ only in their implant layer,
# so a swap leaves every pin and wire where it was and needs no new route. An
# earlier form of this stage repaired by resizing and hold buffering and routed
# the touched nets again, and its router stopped twice on pins of untouched
# cells (DRT-1231). Setup is repaired with faster flavours and hold with slower
# ones, each move kept only if the other check stays within its margin.
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/eco
file mkdir $out
set design_input $::env(BUILD_DIR)/droute/upt_routed.odb
source flow/upt_setup.tcl
set ::clock_tree_built 1
# The SPEF is read ahead of the constraints, so that the port budgets' reference
# pin, the register nearest the mean clock arrival, is chosen on the extracted
# wires, as sign-off chooses it. Chosen before the SPEF, it was a register 9.3
# ps earlier than sign-off's, and a port path that this stage read at +8.9 ps
# read -0.35 ps at sign-off (mac_ready to record_port.out_data_q[19]).
read_corner_spef $::env(BUILD_DIR)/droute/upt_routed.spef
read_sdc $::env(SDC_FUNC)

set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set block [ord::get_db_block]
set report [open $out/eco_swaps.txt w]
puts $report "pass,instance,from,to,endpoint or pin,before_ps,after_ps"

# flavours
set vt_order {R L SL}
proc flavour {cell} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> base vt]} {
        return [list $base $vt]
    }
    return {}
}

proc usable {cell} {
    foreach pattern $::env(OPENROAD_USE) {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    foreach pattern $::env(OPENROAD_DONT_USE) {
        if {[string match $pattern $cell]} {
            return 0
        }
    }
    return 1
}

# the next flavour of an instance's cell, one step faster (+1) or slower (-1)
proc next_flavour {inst step} {
    set parts [flavour [get_property $inst ref_name]]
    if {![llength $parts]} {
        return ""
    }
    lassign $parts base vt
    set index [expr {[lsearch $::vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $::vt_order]} {
        return ""
    }
    set cell $base[lindex $::vt_order $index]
    if {![usable $cell] || ![llength [get_lib_cells -quiet */$cell]]} {
        return ""
    }
    return $cell
}

# A swap must leave the layout as it was: same size, and the same pin and
# obstruction shapes on every routing and cut layer.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc check_footprint {from to} {
    set db [ord::get_db]
    set old [master_shapes [$db findMaster $from]]
    set new [master_shapes [$db findMaster $to]]
    if {$old ne $new} {
        error "eco: $from and $to differ in their layout, no swap between them"
    }
}

proc swap {inst cell} {
    set from [get_property $inst ref_name]
    check_footprint $from $cell
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    return $from
}

# data path cells of a path, from its startpoint register or input port to the
# cell ahead of its endpoint. The flat netlist names every cell pin inst/pin
# and a port without a slash.
proc path_cells {path_end} {
    set pins [[$path_end path] pins]
    set capture [get_cells -quiet -of_objects [lindex $pins 0]]
    set cells {}
    foreach pin [lrange $pins 1 end] {
        if {[string first / [get_full_name $pin]] < 0} {
            break
        }
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
            break
        }
        set inst [get_cells -of_objects $pin]
        if {[dict exists $::clock_cells [get_full_name $inst]]} {
            return {}
        }
        if {$inst ne $capture && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# cells of the clock network, which the ECO leaves alone, by the timer's
# names (the database escapes brackets)
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [string map {\\ ""} [[$iterm getInst] getName]] 1
            }
        }
    }
}
puts "eco: [dict size $clock_cells] cells drive clock nets"

# endpoints under a margin, each with its path's cells
# A swap updates the timing graph, which frees the paths that were found before
# it, so the endpoints and cells are taken out of every path first.
proc failing_paths {kind margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
        lappend found [lindex [[$path_end path] pins] 0] [path_cells $path_end]
    }
    return $found
}

proc worst_pin_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

report_worst_slack -max
report_worst_slack -min

# slew: a faster flavour of the driver of each pin over the limit, less a
# margin. A weak driver on a long wire (an INVx1 on 111 um) passes the limit
# one flavour faster; nets of many loads do not, and are left to the flow.
set slew_target [expr {$::env(LIB_MAX_SLEW_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
set_max_transition $slew_target [current_design]
proc slew_violators {} {
    set pins {}
    foreach corner {ss ff} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -corner $corner
        set text [sta::redirect_string_end]
        set listed 0
        foreach line [split $text \n] {
            if {[string match *VIOLATED* $line]} {
                incr listed
                set name [lindex $line 0]
                set pin [get_pins -quiet $name]
                if {![llength $pin]} {
                    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
                }
                # An output port is left to the hold ECO, which sizes its buffer up.
                if {![llength $pin] && [[ord::get_db_block] findBTerm $name] ne "NULL"} {
                    puts "eco: port $name over the slew limit at $corner, left to the hold ECO"
                    continue
                }
                if {![llength $pin]} {
                    error "eco: slew report line not read: $line"
                }
                if {[lsearch -exact $pins $pin] < 0} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}
set swaps 0
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set pins [slew_violators]
    set progress 0
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        if {[dict exists $clock_cells [get_full_name $inst]]} {
            continue
        }
        set cell [next_flavour $inst 1]
        if {$cell eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        set hold_before [worst_pin_slack $inst min]
        set from [swap $inst $cell]
        set after [get_property $pin slew_max]
        set hold_after [worst_pin_slack $inst min]
        if {$after < $slew && $hold_after >= min($hold_margin, $hold_before)} {
            puts $report "slew$pass,[get_full_name $inst],$from,$cell,[get_full_name $pin],$slew,$after"
            incr swaps
            incr progress
        } else {
            replace_cell $inst [lindex [get_lib_cells */$from] 0]
        }
    }
    puts "eco: slew pass $pass, [llength $pins] pins over [format %.1f $slew_target] ps, $progress swaps"
    if {!$progress} {
        break
    }
}

# setup: faster flavours along the failing paths
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set paths [failing_paths max $setup_margin]
    set progress 0
    foreach {endpoint cells} $paths {
        set slack [get_property $endpoint slack_max]
        foreach inst $cells {
            if {$slack >= $setup_margin} {
                break
            }
            set cell [next_flavour $inst 1]
            if {$cell eq ""} {
                continue
            }
            set hold_before [worst_pin_slack $inst min]
            set from [swap $inst $cell]
            set after [get_property $endpoint slack_max]
            set hold_after [worst_pin_slack $inst min]
            if {$after > $slack + 0.05 && $hold_after >= min($hold_margin, $hold_before)} {
                puts $report "setup$pass,[get_full_name $inst],$from,$cell,[get_full_name $endpoint],$slack,$after"
                set slack $after
                incr swaps
                incr progress
            } else {
                replace_cell $inst [lindex [get_lib_cells */$from] 0]
            }
        }
    }
    puts "eco: setup pass $pass, [expr {[llength $paths] / 2}] endpoints under the margin, $progress swaps"
    if {!$progress} {
        break
    }
}

# hold: slower flavours along the failing paths
# With both corners in one session, an input port's reference pin takes the
# slow corner's clock latency at the fast corner too, so hold from a port reads
# pessimistic here (scan_in[3]: -8.4 ps, against -0.3 ps at sign-off). Such
# paths are repaired to this view, which costs only setup within its margin.
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set paths [failing_paths min $hold_margin]
    set progress 0
    foreach {endpoint cells} $paths {
        set slack [get_property $endpoint slack_min]
        foreach inst $cells {
            if {$slack >= $hold_margin} {
                break
            }
            set cell [next_flavour $inst -1]
            if {$cell eq ""} {
                continue
            }
            set setup_before [worst_pin_slack $inst max]
            set slews_before [sta::max_slew_violation_count]
            set from [swap $inst $cell]
            set after [get_property $endpoint slack_min]
            set setup_after [worst_pin_slack $inst max]
            if {$after > $slack + 0.05 && $setup_after >= min($setup_margin, $setup_before)
                && [sta::max_slew_violation_count] <= $slews_before} {
                puts $report "hold$pass,[get_full_name $inst],$from,$cell,[get_full_name $endpoint],$slack,$after"
                set slack $after
                incr swaps
                incr progress
            } else {
                replace_cell $inst [lindex [get_lib_cells */$from] 0]
            }
        }
    }
    puts "eco: hold pass $pass, [expr {[llength $paths] / 2}] endpoints under the margin, $progress swaps"
    if {!$progress} {
        break
    }
}
close $report
puts "eco: $swaps cells swapped, no cell moved or added"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -violators > $out/max_slew.rpt

# The database is written before any extraction, which would drop the
# router's patches.
write_db $out/upt_eco.odb
