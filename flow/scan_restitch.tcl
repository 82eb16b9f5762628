# Scan chains of upt by clock leaf, once the clock tree is built
# Stitched by location before the tree (flow/scan.tcl), neighbours in a chain
# often hang on different leaf buffers, and each such hop needs hold buffers.
# Once the tree is built, each chain keeps its flops but takes them leaf by
# leaf, with the leaves in the order in which the chain first met them.
# Buffers left without a load are removed.
#
# A chain's first flop takes scan_in and its last drives scan_out, so both are
# port registers, which sign-off holds within 5% of the period of the mean
# clock arrival. Left to the order of first meeting, release 1.2's chains began
# or ended on three SRAMs' chip-enable registers, whose leaves came out 69 to
# 89 ps after the mean at SS once routed (60 to 74 ps by the tree stage's
# estimate). Both ends are therefore chosen by clock arrival. The first flop
# stays the head if its clock arrives within SCAN_END_OFFSET_PS of the mean by
# the tree stage's estimate; otherwise the flop within it nearest scan_in takes
# its place. The tail is the flop within it, off the head's leaf, nearest
# scan_out. The head's leaf goes first and the tail's leaf last.

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the next scan input after a net, through buffers that repair put on the hop
proc scan_next {net depth} {
    foreach iterm [scan_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth >= 8} {
        return ""
    }
    foreach iterm [scan_loads $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm Y] ne "NULL" && [$inst findITerm A] eq $iterm} {
            set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# clock arrival at a flop at SS, in ps, by the timer's present parasitics
proc scan_clock_arrival {flop} {
    return [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
}

# the mean clock arrival over every register
proc scan_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set sum [expr {$sum + [scan_clock_arrival $inst]}]
            incr count
        }
    }
    if {!$count} {
        error "scan: no registers to take the mean clock arrival from"
    }
    return [expr {$sum / $count}]
}

proc scan_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain end: of the flops within the offset of the mean clock arrival and
# not on the leaves to avoid, the one nearest the port; with none within it,
# the one nearest the mean.
proc scan_pick {flops offsets avoid port offset_ps chain what} {
    lassign [scan_centre [$port getBBox]] port_x port_y
    set chosen ""
    set best 0
    set nearest ""
    foreach flop $flops {
        if {[lsearch -exact $avoid [[$flop findITerm CLK] getNet]] >= 0} {
            continue
        }
        set offset [dict get $offsets $flop]
        if {$nearest eq "" || abs($offset) < abs([dict get $offsets $nearest])} {
            set nearest $flop
        }
        if {abs($offset) > $offset_ps} {
            continue
        }
        lassign [scan_centre [$flop getBBox]] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$chosen eq "" || $distance < $best} {
            set chosen $flop
            set best $distance
        }
    }
    if {$chosen eq ""} {
        if {$nearest eq ""} {
            error "scan: chain $chain has no flop for its $what"
        }
        puts [format "scan: chain %d: no flop within %s ps of the mean for the %s, %s at %+.1f ps" \
            $chain $offset_ps $what [$nearest getName] [dict get $offsets $nearest]]
        return $nearest
    }
    puts [format "scan: chain %d: %s %.1f um from %s" $chain $what \
        [expr {double($best) / [[ord::get_db_block] getDbUnitsPerMicron]}] [$port getName]]
    return $chosen
}

# The timer must hold the built tree, with propagated clocks and parasitics.
proc scan_restitch_by_leaf {chains end_offset_ps} {
    set block [ord::get_db_block]
    set mean [scan_mean_arrival]
    puts [format "scan: mean clock arrival %.1f ps" $mean]
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {[set si [scan_next $net 0]] ne ""} {
            set flop [$si getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {![llength $flops]} {
            error "scan: chain $chain has no flops"
        }
        set tail_net $net
        set tail_port [$block findBTerm "scan_out\[$chain\]"]

        # leaves in the order of first meeting
        set leaves {}
        foreach flop $flops {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
        set offsets {}
        foreach flop $flops {
            dict set offsets $flop [expr {[scan_clock_arrival $flop] - $mean}]
        }

        # the head, then the tail on another leaf
        set old_head [lindex $flops 0]
        set old_tail [lindex $flops end]
        set head $old_head
        if {abs([dict get $offsets $head]) > $end_offset_ps} {
            set head [scan_pick $flops $offsets {} [$block findBTerm "scan_in\[$chain\]"] \
                $end_offset_ps $chain head]
        }
        set head_leaf [[$head findITerm CLK] getNet]
        set others {}
        if {[dict size $leaves] > 1} {
            set others [list $head_leaf]
        }
        set tail [scan_pick $flops $offsets $others $tail_port $end_offset_ps $chain tail]
        set tail_leaf [[$tail findITerm CLK] getNet]

        # head's leaf first with the head first, tail's leaf last with the tail
        # last, the other leaves between in the order of first meeting
        set members [dict get $leaves $head_leaf]
        set index [lsearch -exact $members $head]
        set members [concat [list $head] [lreplace $members $index $index]]
        set first [list $head_leaf $members]
        dict unset leaves $head_leaf
        set leaves [concat $first $leaves]
        set members [dict get $leaves $tail_leaf]
        set index [lsearch -exact $members $tail]
        set members [concat [lreplace $members $index $index] [list $tail]]
        dict unset leaves $tail_leaf
        dict set leaves $tail_leaf $members
        set order {}
        dict for {leaf members} $leaves {
            lappend order {*}$members
        }
        puts [format "scan: chain %d: head %s at %+.1f ps (was %s at %+.1f ps), tail %s at %+.1f ps (was %s at %+.1f ps)" \
            $chain [$head getName] [dict get $offsets $head] [$old_head getName] [dict get $offsets $old_head] \
            [$tail getName] [dict get $offsets $tail] [$old_tail getName] [dict get $offsets $old_tail]]
        if {$order eq $flops} {
            continue
        }

        # cut every hop, drop buffers that are left without loads, and stitch
        # again in the new order from the net that fed the first scan input
        set net [[$old_head findITerm SI] getNet]
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
        foreach flop $flops {
            scan_remove_dead [[$flop findITerm QN] getNet]
        }
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }

        # The port moves to the new tail. Only the port's own buffer (or the
        # port, when it hangs on the old tail's net) is taken over, because the
        # old tail's output can also feed logic through the buffers before it.
        if {$tail ne $old_tail} {
            set port_net [$tail_port getNet]
            if {$port_net eq $tail_net} {
                $tail_port disconnect
                $tail_port connect $net
            } else {
                set port_buffer NULL
                foreach iterm [$port_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set port_buffer [$iterm getInst]
                    }
                }
                if {$port_buffer eq "NULL" || [llength [$port_net getITerms]] != 1
                        || [$port_buffer findITerm A] eq "NULL"} {
                    error "scan: chain $chain: scan_out\[$chain\] has no buffer of its own"
                }
                set input [$port_buffer findITerm A]
                $input disconnect
                $input connect $net
                scan_remove_dead $tail_net
            }
        }
        incr moved
        puts "scan: chain $chain of [llength $flops] flops restitched over [dict size $leaves] clock leaves"
    }
    return $moved
}

# remove buffers that drive nothing, walking forward from a net
proc scan_remove_dead {net} {
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [scan_loads $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$inst findITerm A] ne $iterm || [$output getNet] eq "NULL"} {
            continue
        }
        set out_net [$output getNet]
        scan_remove_dead $out_net
        if {![llength [scan_loads $out_net]] && ![llength [$out_net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
        }
    }
}
