# Scan insertion for upt: flop swap before the floorplan, chains after placement

# flop swap
# Every DFFHQN becomes a scan flop of the same name with SE on scan_en. SI stays
# open until the chains are stitched.
proc scan_replace_flops {scan_master} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match DFFHQN* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped for [$scan_master getName]"
    return $count
}

# remove the tie that held a scan output low, with any buffer in between
proc scan_remove_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# chains
# The flops are cut into vertical strips of equal count, one per chain, from west to
# east, as the scan pins are ordered on the south edge. Each chain climbs the
# west half of its strip and comes down the east half, so both of its ends are
# near the south edge. SDFHx1 has only QN, so every link inverts.
proc scan_stitch_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $net
        }
        foreach flop [concat $up $down] {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie [$port getNet]
        $port disconnect
        scan_remove_tie $tie
        $port connect $net
        lappend lengths [expr {$last - $first + 1}]
    }
    puts "scan: $total flops in $chains chains of [join $lengths {, }]"
    return $lengths
}

# chains by clock leaf
# Stitched by location before the tree, neighbours in a chain often hang on
# different leaf buffers, and each such hop needs hold buffers. Once the tree is
# built, each chain keeps its flops but takes them leaf by leaf, with the leaves
# in the order in which the chain first met them. Buffers left without a load
# are removed.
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

proc scan_restitch_by_leaf {chains} {
    set block [ord::get_db_block]
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {[set si [scan_next $net 0]] ne ""} {
            set flop [$si getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        set tail_net $net
        set tail_port [$block findBTerm "scan_out\[$chain\]"]

        # leaves in the order of first meeting
        set leaves {}
        foreach flop $flops {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
        set order {}
        dict for {leaf members} $leaves {
            lappend order {*}$members
        }
        if {$order eq $flops} {
            continue
        }

        # cut every hop, drop buffers that are left without loads, and stitch
        # again in the new order from the net that fed the first scan input
        set net [[[lindex $flops 0] findITerm SI] getNet]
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
        if {[lindex $order end] ne [lindex $flops end]} {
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
