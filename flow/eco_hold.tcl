# Hold ECO of routed upt, first session: hold buffers where flavour swaps ran out
# The swap ECO (flow/eco.tcl) cannot slow a path whose cells are all of the
# slowest flavour already. On the first routed database of release 1.1 that
# left 18 SRAM input pins of taps[1] to taps[3] under the hold margin, the
# worst at -7.68 ps at FF (taps[3].sram.macro/addr_in[4], behind a register
# and an inverter in R): the SRAM clock taps came out later against their pin
# registers on the extracted wires than the tree stage's estimate had them.
# Each endpoint still under the margin, with setup slack to spare, gets one
# hold buffer in front of its pin. This session places them and marks the
# nets to route; flow/eco_hold_route.tcl routes them and
# flow/eco_hold_timing.tcl extracts and times the result.
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/eco_hold
file mkdir $out
set design_input $::env(BUILD_DIR)/eco/upt_eco.odb
source flow/upt_setup.tcl
set ::clock_tree_built 1
# The SPEF before the constraints, as in the swap ECO and at sign-off.
read_corner_spef $::env(BUILD_DIR)/eco/upt_eco.spef
read_sdc $::env(SDC_FUNC)

set margin $::env(ECO_HOLD_MARGIN_PS)
set setup_floor $::env(ECO_HOLD_SETUP_FLOOR_PS)
set buffer_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
if {$buffer_cell eq ""} {
    error "eco_hold: no cell $::env(ECO_HOLD_BUFFER)"
}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment * $::env(GROUTE_ADJUSTMENT)
set report [open $out/hold_buffers.txt w]
puts $report "endpoint,hold_before_ps,setup_before_ps,buffer"

# port registers clocked too far from the mean
# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival. On the first routed database of release 1.1 one of them,
# taps[3].sram.chip_enable_q (the last flop of scan chain 7), came out 49.6 ps
# after the mean at SS, behind a leaf buffer whose input wire took 51 ps. Such
# a register's leaf buffer moves one flavour faster (or slower, if the
# register is early), a swap that leaves every wire where it is, and the swap
# stays only if it brings the register nearer the mean. The hold buffers
# below are chosen after it, on the timing that it gives.
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc register_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK -quiet] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set clock_pins [register_clock_pins]
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}
# the registers that start or end a path from or to a port
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -quiet -of_objects [get_property $path_end endpoint]]]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    lappend port_registers [get_full_name [get_cells -quiet -of_objects $start]]
}
set port_registers [lsort -unique $port_registers]
puts "eco_hold: [llength $port_registers] port registers"
set skew_limit $::env(ECO_PORT_SKEW_PS)
set mean [mean_arrival $clock_pins]
set flavours {R L SL}
puts $report "# port registers over $skew_limit ps from the mean clock arrival at SS ([format %.1f $mean] ps)"
foreach name $port_registers {
    set inst [get_cells -quiet $name]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set offset [expr {[clock_arrival $clock_pin] - $mean}]
    if {abs($offset) <= $skew_limit} {
        continue
    }
    set leaf [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
        -filter "direction==output"]] 0]
    set cell [get_property $leaf ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> base vt]} {
        error "eco_hold: the leaf buffer [get_full_name $leaf] of [get_full_name $inst] is $cell"
    }
    set step [expr {$offset > 0 ? 1 : -1}]
    set index [expr {[lsearch $flavours $vt] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        puts $report [format "# %s %.1f ps from the mean, leaf %s has no other flavour" \
            [get_full_name $inst] $offset $cell]
        continue
    }
    set to $base[lindex $flavours $index]
    set setup_before [sta::worst_slack_cmd max]
    replace_cell $leaf [lindex [get_lib_cells */$to] 0]
    set mean_after [mean_arrival $clock_pins]
    set offset_after [expr {[clock_arrival $clock_pin] - $mean_after}]
    set setup_after [sta::worst_slack_cmd max]
    if {abs($offset_after) < abs($offset)
        && $setup_after >= min($setup_before, $::env(ECO_SETUP_MARGIN_PS) * 1e-12)} {
        puts $report [format "# %s %.1f ps from the mean, leaf %s %s to %s, now %.1f ps" \
            [get_full_name $inst] $offset [get_full_name $leaf] $cell $to $offset_after]
        set mean $mean_after
    } else {
        replace_cell $leaf [lindex [get_lib_cells */$cell] 0]
        puts $report [format "# %s %.1f ps from the mean, leaf %s to %s gave %.1f ps and setup %.1f ps, kept %s" \
            [get_full_name $inst] $offset [get_full_name $leaf] $to $offset_after \
            [expr {$setup_after * 1e12}] $cell]
    }
}

# endpoints under the hold margin, worst first; the path ends are read out
# before any other query, which would free them
set under {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.001}]] {
    lappend under [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
set chosen {}
set skipped 0
foreach {name hold} $under {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "eco_hold: $name is a port, left to the swaps"
        incr skipped
        continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
        puts [format "eco_hold: %s at %.2f ps has only %.1f ps of setup slack, left" $name $hold $setup]
        incr skipped
        continue
    }
    lappend chosen [list $pin $hold $setup]
}

# The global route's guides are loaded, so that the nets that the edits touch
# are routed again on top of them and every other guide stays.
read_guides $::env(BUILD_DIR)/groute/upt.guide
global_route -start_incremental

# one buffer in front of each pin, where its driver stands
set index 0
set nets {}
set dbu [$block getDbUnitsPerMicron]
foreach item $chosen {
    lassign $item pin hold setup
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco_hold: no pin $name in the database"
    }
    set old_net [$iterm getNet]
    set driver NULL
    foreach other [$old_net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "eco_hold: the net of $name has no driver"
    }
    lassign [$driver getLocation] x y
    set buffer_name eco_hold_${index}_
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name eco_hold_net_${index}_
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        # the name may be taken as a prefix
        foreach inst [$block getInsts] {
            if {[string match ${buffer_name}* [$inst getName]]} {
                set buffer $inst
            }
        }
    }
    if {$buffer eq "NULL"} {
        error "eco_hold: the buffer for $name was not made"
    }
    lappend nets [$old_net getName] [[[$buffer findITerm Y] getNet] getName]
    puts $report [format "%s,%.2f,%.1f,%s" $name $hold $setup [$buffer getName]]
    incr index
}
puts "eco_hold: $index hold buffers, $skipped endpoints under the margin left"

# Output ports over the slew limit
# A port buffer that placement left far from its pin drives the whole wire,
# and no flavour swap takes enough off its slew, so it is sized up in place,
# legalized and routed again with the hold buffers. A port has no Liberty
# limit, so the swap ECO's limit is set here too.
set slew_target [expr {$::env(LIB_MAX_SLEW_PS) * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0)}]
set_max_transition $slew_target [current_design]
set sized {}
foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set bterm [$block findBTerm [lindex $line 0]]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [lsearch -exact $sized $driver] >= 0} {
            continue
        }
        set from [[$driver getMaster] getName]
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$::env(ECO_PORT_BUFFER)] 0]
        foreach iterm [$driver getITerms] {
            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        lappend sized $driver
        puts $report [format "# port %s at %s: %s %s to %s" [$bterm getName] $corner [$driver getName] \
            $from $::env(ECO_PORT_BUFFER)]
        set driver_pin [get_pins [$driver getName]/Y]
        puts [format "eco_hold: port %s over %.1f ps at %s, %s from %s to %s, %.1f ps at its output" \
            [$bterm getName] $slew_target $corner [$driver getName] $from $::env(ECO_PORT_BUFFER) \
            [get_property $driver_pin slew_max]]
    }
}
puts "eco_hold: [llength $sized] port buffers sized up"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && [lsearch -exact $sized $inst] < 0
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $report [format "# %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]]
    }
}
close $report

# The touched nets lose their detailed wires, so that the router lays them
# again on their new guides; every other wire stays.
set handle [open $out/nets.txt w]
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_hold: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
        error "eco_hold: the net $name has no guide after the incremental route"
    }
    puts $handle $name
}
close $handle
global_connect
write_db $out/upt_eco_hold_placed.odb
