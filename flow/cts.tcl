# Clock tree of upt: register tree, SRAM clock taps, then hold and setup repair
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)/cts
file mkdir $out
set design_input $::env(BUILD_DIR)/place/upt_placed.odb
source flow/upt_setup.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
source flow/slice_masters.tcl

# worst slew at register and SRAM clock pins, at SS
proc report_clock_slews {file} {
    set worst 0.0
    set where ""
    set over 0
    foreach pin [get_pins -hierarchical */CLK -quiet] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $::env(CLOCK_SLEW_SS_PS)} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    set handle [open $file w]
    puts $handle [format "clock pin slew at SS: worst %.1f ps at %s, %d pins over %s ps" \
        $worst $where $over $::env(CLOCK_SLEW_SS_PS)]
    close $handle
    puts [exec cat $file]
}

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own and balances it apart from
# the registers. We take the SRAM clock pins off before the tree is built and tap
# each one from the tree after, one buffer level ahead of its pin registers.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# register tree
# Sign-off holds clock pins to 60 ps at TT. The tree is built and its long wires
# repaired to a tighter limit at SS, where slews run about a quarter higher.
set_max_transition $::env(CLOCK_SLEW_SS_PS) -clock_path [get_clocks clk]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
    -distance_between_buffers $::env(CLOCK_MAX_WIRE_UM) -repair_clock_nets

# registers left on trunk nets
# The tree builder leaves a register now and then on a net that drives the next
# level's buffers. On the frozen netlist of release 1.1 two such registers were
# 41 and 47 um from their driver, behind 14 and 9 buffer inputs, and read 155.7
# ps of clock slew at SS and 151.4 ps at TT against 60. Each one moves to the
# leaf net below its trunk whose nearest pin is nearest to it, so that it is
# clocked with the registers beside it.
proc clock_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the net that a clock buffer drives, if it drives a load
proc clock_buffer_output {inst} {
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
        return NULL
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        return NULL
    }
    return $net
}

proc clock_child_nets {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
            set child [clock_buffer_output [$iterm getInst]]
            if {$child ne "NULL" && [$child getSigType] eq "CLOCK"} {
                lappend children $child
            }
        }
    }
    return $children
}

proc move_trunk_registers {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![llength [clock_child_nets $net]]} {
            continue
        }
        # the leaf nets below this trunk
        set leaves {}
        set front [clock_child_nets $net]
        while {[llength $front]} {
            set next {}
            foreach child $front {
                set below [clock_child_nets $child]
                if {[llength $below]} {
                    lappend next {*}$below
                } else {
                    lappend leaves $child
                }
            }
            set front $next
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
                || [$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL"} {
                continue
            }
            if {![llength $leaves]} {
                error "cts: register [$inst getName] is on the trunk net [$net getName], which has no leaf net below it"
            }
            lassign [$inst getLocation] x y
            set best NULL
            set best_distance 0
            foreach leaf $leaves {
                foreach other [$leaf getITerms] {
                    lassign [[$other getInst] getLocation] ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$best eq "NULL" || $distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
            $iterm disconnect
            $iterm connect $best
            puts $handle [format "%s: from trunk %s to leaf %s, nearest pin %.1f um away" \
                [$inst getName] [$net getName] [$best getName] \
                [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
            incr moved
        }
    }
    puts $handle "$moved registers moved from trunk nets to leaf nets"
    close $handle
    puts "cts: $moved registers moved from trunk nets to leaf nets"
}
move_trunk_registers $out/trunk_registers.txt

# the flops behind an SRAM's input pins, through buffers and inverters
proc pin_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            if {[$driver findITerm CLK] ne "NULL"} {
                lappend registers $driver
                break
            }
            set net NULL
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                    set net [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# SRAM clock taps
# Each SRAM clock pin gets a buffer of its own, fed one level above the leaf
# buffers of the register tree that its pin registers hang on: from the input of
# a buffer that drives leaf buffers. A pin tapped straight from a leaf buffer's
# input saw 125 to 190 ps of wire at FF, and a buffer of its own beside the leaf
# buffer still left the SRAM 11 to 38 ps behind its pin registers. One level up
# it is clocked ahead of them, which gives its input hold the margin that it
# needs at FF and the read data the same time back.
set buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set tap_report [open $out/sram_taps.txt w]
# Only the wrapper's own pin registers on the control pins count here. The data
# registers that several macros share reach the pins over longer wires, which
# gives their hold the margin without the lead.
set index 0
foreach sram $srams {
    set leaves {}
    set wrapper [string range [$sram getName] 0 end-[string length [lindex [split [$sram getName] .] end]]]
    foreach register [pin_registers $sram] {
        if {[string first $wrapper [$register getName]] == 0} {
            dict incr leaves [[$register findITerm CLK] getNet]
        }
    }
    if {![dict size $leaves]} {
        error "cts: no pin registers found for [$sram getName]"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set leaf_buffer NULL
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL"} {
        error "cts: the leaf net [$leaf getName] of [$sram getName] has no buffer driver"
    }
    set trunk [[$leaf_buffer findITerm A] getNet]
    set anchor $leaf_buffer
    foreach iterm [$trunk getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set anchor [$iterm getInst]
            set trunk [[$anchor findITerm A] getNet]
        }
    }
    # The buffer sits halfway between the driver that it shares a net with and
    # the SRAM's clock pin. Beside the driver it left the whole wire to the pin
    # edge on its output, and the pins saw 93 to 240 ps of slew at TT.
    # Global route lays a net that ends on a clock pin on the signal layers,
    # though, and on the frozen netlist of release 1.1, whose anchors stood up to
    # 145 um from the pins, the tap nets read up to 176.5 ps of slew at TT with
    # global-route parasitics. A pin further than CLOCK_MAX_WIRE_UM from its
    # anchor therefore gets a second buffer: the first beside the anchor, the
    # second beside the pin, so that the long wire between them is a trunk net
    # on the clock layers and the pin's own net stays short.
    set clock_pin [$sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$anchor getLocation] anchor_x anchor_y
    set distance [expr {abs($anchor_x - $pin_x) + abs($anchor_y - $pin_y)}]
    set dbu [$block getDbUnitsPerMicron]
    set input_net $trunk
    set buffers {}
    if {$distance > $::env(CLOCK_MAX_WIRE_UM) * $dbu} {
        set first [odb::dbInst_create $block $buffer_master clkbuf_sram_${index}_trunk]
        $first setLocation $anchor_x $anchor_y
        $first setPlacementStatus PLACED
        set input_net [odb::dbNet_create $block clknet_sram_${index}_trunk]
        $input_net setSigType CLOCK
        [$first findITerm A] connect $trunk
        [$first findITerm Y] connect $input_net
        lappend buffers [$first getName]
        # beside the pin, a tenth of the way towards the anchor
        set x [expr {$pin_x + ($anchor_x - $pin_x) / 10}]
        set y [expr {$pin_y + ($anchor_y - $pin_y) / 10}]
    } else {
        set x [expr {($anchor_x + $pin_x) / 2}]
        set y [expr {($anchor_y + $pin_y) / 2}]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lappend buffers [$buffer getName]
    puts $tap_report [format "%s: %d pin registers on %d leaf nets, buffers %s fed from %s beside %s (%.1f um from the pin), above leaf %s" \
        [$sram getName] [llength [pin_registers $sram]] [dict size $leaves] [join $buffers " and "] \
        [$trunk getName] [$anchor getName] [expr {$distance / double($dbu)}] [$leaf_buffer getName]]
    incr index
}
close $tap_report
global_connect

# scan chains by clock leaf, with the tail of each chosen by its clock arrival
# on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
source flow/scan_restitch.tcl
scan_restitch_by_leaf $::env(SCAN_CHAINS) $::env(SCAN_END_OFFSET_PS)

# legal cells after the tree
detailed_placement
restore_slice_masters
detailed_placement

# constraints with the built tree
# The SDC is read again with the tree built, so clocks are propagated and the
# port budgets count from the mean arrival at the registers. scan_free opens
# scan_en for hold repair, so that the shift paths between chained flops are
# repaired at the same time as the functional ones.
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew_before_repair.txt
report_clock_slews $out/clock_slew_before_repair.txt

# setup, then hold
# Setup repair takes every failing endpoint, with a margin for what the flow's
# parasitics miss against sign-off's extraction, and is bounded by passes.
if {$::env(REPAIR_SETUP)} {
    repair_setup_in_slices -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
        -max_passes $::env(REPAIR_SETUP_PASSES) -verbose
    restore_slice_masters
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20 -verbose
restore_slice_masters
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    write_db $out/upt_cts_failed.odb
    error $message
}

# final figures with the functional constraints
set ::scan_free 0
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_skew -digits 1
report_clock_slews $out/clock_slew.txt

global_connect
write_db $out/upt_cts.odb
