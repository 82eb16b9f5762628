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
