# Slice columns: SRAM pin registers, then every register of the lanes and the tap path
#
# Every register on an SRAM pin goes into the row of that pin, in the first free site
# beyond the row's end tap on the pin side. The registers of the lanes and of the tap
# path then follow stage by stage, each stage in columns further from the pin edge,
# each register bus in bit order over the rows of the registers that it talks to. All
# of them are set FIRM before global placement, because each must stay within one
# site of the place written here from legalization through routing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_start [clock seconds]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the SRAM pin behind a register, through at most two buffers or inverters
# A register that takes the word selected among several macros finds its pin
# through that select logic instead, which is at most three cells deep.
proc sram_pin_of {inst} {
    set pin [sram_pin_through_buffers $inst]
    if {$pin eq ""} {
        set pin [sram_read_pin_through_logic $inst]
    }
    return $pin
}

proc sram_read_pin_through_logic {inst} {
    set level [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $level {
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    continue
                }
                set driver [$other getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} {
                    return $other
                }
                if {[$master isSequential]} {
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set level $next
    }
    return {}
}

proc sram_pin_through_buffers {inst} {
    foreach iterm [list [$inst findITerm QN] [$inst findITerm D]] {
        set net [$iterm getNet]
        for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
            set next NULL
            foreach other [$net getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                set master [[$other getInst] getMaster]
                if {[$master isBlock]} {
                    return $other
                }
                if {[llength [$master getMTerms]] == 4} {
                    set forward [expr {[$iterm isOutputSignal] && [$other isInputSignal]}]
                    set backward [expr {![$iterm isOutputSignal] && [$other isOutputSignal]}]
                    if {$forward || $backward} {
                        foreach pin [[$other getInst] getITerms] {
                            if {[$pin getSigType] eq "SIGNAL" && [$pin isOutputSignal] == $forward} {
                                set next [$pin getNet]
                            }
                        }
                    }
                }
            }
            set net $next
        }
    }
    return {}
}

# The sliced registers and candidates in the fan-in of an instance's data and
# enable inputs. The search first takes the logic up to the next registers. Where
# that finds none, it goes on through other registers (the queues and arbiters
# between the SRAMs and the lanes) and stops at the first level that finds one,
# or after 5,000 nets. Scan and clock pins are left out.
proc data_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
            && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc fanin_registers {inst} {
    upvar #0 candidates candidates sliced sliced
    set found {}
    set seen {}
    set held {}
    set level [data_inputs $inst]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[dict exists $candidates $driver] || [dict exists $sliced $driver]} {
                    dict set found $driver 1
                } elseif {[$master isSequential]} {
                    lappend held $driver
                } elseif {![$master isBlock]} {
                    lappend next {*}[data_inputs $driver]
                }
            }
        }
        set level $next
    }
    if {[dict size $found]} {
        return [dict keys $found]
    }

    set level {}
    foreach register $held {
        lappend level {*}[data_inputs $register]
    }
    while {[llength $level] && ![dict size $found] && [dict size $seen] < 5000} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[dict exists $candidates $driver] || [dict exists $sliced $driver]} {
                    dict set found $driver 1
                } elseif {![$master isBlock]} {
                    lappend next {*}[data_inputs $driver]
                }
            }
        }
        set level $next
    }
    return [dict keys $found]
}

# register bus and bit of a register name, as in lane_even.rotate.product[3][7]
proc bus_of {name} {
    set base [lindex [split $name \$] 0]
    regsub -all {\\} $base {} base
    set bits [regexp -all -inline {\[(\d+)\]} $base]
    regsub -all {\[\d+\]} $base {} bus
    set bit 0
    foreach {match index} $bits {
        set bit [expr {$bit * 1024 + $index}]
    }
    return [list $bus $bit]
}

# row segments on each side of every macro, and what already stands in them
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Place an instance in the row at y on the given side of a macro edge (west: the
# row segments west of edge_x), at the free site nearest the edge whose distance
# from it is at least offset. Segments further out are used when the nearer ones
# are full, so a column can pass the next macro in the row.
proc place_in_row {inst y edge_x side {offset 0}} {
    upvar #0 segments segments occupied occupied
    if {![dict exists $segments $y]} {
        return 0
    }
    set width [[$inst getMaster] getWidth]
    set choices {}
    foreach segment [dict get $segments $y] {
        lassign $segment x_min x_max orient site
        if {$side eq "west" && $x_max <= $edge_x} {
            lappend choices [list [expr {$edge_x - $x_max}] $segment]
        }
        if {$side eq "east" && $x_min >= $edge_x} {
            lappend choices [list [expr {$x_min - $edge_x}] $segment]
        }
    }
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice distance segment
        lassign $segment x_min x_max orient site
        set step [$site getWidth]
        set index [expr {max(0, ($offset - $distance + $step - 1) / $step)}]
        while 1 {
            if {$side eq "west"} {
                set x [expr {$x_max - $width - $index * $step}]
            } else {
                set x [expr {$x_min + $index * $step}]
            }
            if {$x < $x_min || $x + $width > $x_max} {
                break
            }
            incr index
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend occupied $y [list $x [expr {$x + $width}]]
                set ::last_depth [expr {$side eq "west" ? $edge_x - $x : $x + $width - $edge_x}]
                return 1
            }
        }
    }
    return 0
}

# Try the row of the target y first, then the rows above and below it.
proc place_near {inst target_y edge_x side {offset 0} {spread 4}} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_y [[$block getCoreArea] yMin]
    set row_y [expr {$core_y + $height * int(floor(($target_y - $core_y) / double($height)))}]
    set row_offsets 0
    for {set step 1} {$step <= $spread} {incr step} {
        lappend row_offsets $step -$step
    }
    foreach row_offset $row_offsets {
        if {[place_in_row $inst [expr {$row_y + $row_offset * $height}] $edge_x $side $offset]} {
            return 1
        }
    }
    return 0
}

# pin registers
# depths holds, for each macro edge, how far from that edge its deepest
# sliced register reaches.
set plan {}
set sliced {}
set depths {}
set missed {}
set pin_registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || ![matches_any $name $::env(SLICE_PIN_REGISTERS)]} {
        continue
    }
    set pin [sram_pin_of $inst]
    if {$pin eq ""} {
        lappend missed $name
        continue
    }
    set macro [$pin getInst]
    set macro_box [$macro getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set side west
        set edge [$macro_box xMin]
    } else {
        set side east
        set edge [$macro_box xMax]
    }
    if {![place_near $inst $pin_y $edge $side]} {
        lappend missed $name
        continue
    }
    dict set sliced $inst [list [$macro getName] $side $edge [[$pin getMTerm] getName] 0]
    set column [list [$macro getName] $side $edge]
    if {![dict exists $depths $column] || [dict get $depths $column] < $::last_depth} {
        dict set depths $column $::last_depth
    }
    incr pin_registers
}

# tap path
# The tap path holds the registers of the tap updater that lie between the tap
# memories' read data and their write data: reached forward from the read-data
# pin registers and backward to the write-data pin registers, through logic,
# through the tap updater and through the registers of the tap arbiter.
proc path_cone {starts direction} {
    upvar #0 sliced sliced
    set reached {}
    set seen {}
    set level {}
    foreach inst $starts {
        lappend level $inst
    }
    while {[llength $level]} {
        set next {}
        foreach inst $level {
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                    continue
                }
                if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                        continue
                    }
                    if {$direction eq "forward" && [[$other getMTerm] getName] in {CLK SE SI}} {
                        continue
                    }
                    set neighbour [$other getInst]
                    set master [$neighbour getMaster]
                    if {[$master isBlock] || [dict exists $sliced $neighbour]} {
                        continue
                    }
                    if {![$master isSequential]} {
                        lappend next $neighbour
                    } elseif {[matches_any [$neighbour getName] $::env(SLICE_PATH_REGISTERS)]} {
                        dict set reached $neighbour 1
                        lappend next $neighbour
                    } elseif {[matches_any [$neighbour getName] $::env(SLICE_PATH_THROUGH)]} {
                        lappend next $neighbour
                    }
                }
            }
        }
        set level $next
    }
    return $reached
}
set reads {}
set writes {}
dict for {inst column} $sliced {
    lassign $column macro side edge pin
    if {[string match $::env(SLICE_PATH_MACROS) $macro]} {
        if {[string match rd_out* $pin]} {
            lappend reads $inst
        } elseif {[string match wd_in* $pin]} {
            lappend writes $inst
        }
    }
}
if {![llength $reads] || ![llength $writes]} {
    error "slice: no read-data or write-data pin registers of $::env(SLICE_PATH_MACROS)"
}
set from_reads [path_cone $reads forward]
set to_writes [path_cone $writes backward]
puts "slice: tap path cones after [expr {[clock seconds] - $slice_start}] s"

# register graph of the lanes and the tap path
# Each candidate register is joined to the registers in its fan-in, and the pin
# registers to theirs, so that the graph holds both directions of every stage.
set candidates {}
set path_registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $sliced $inst]} {
        continue
    }
    if {[matches_any [$inst getName] $::env(SLICE_DATA_REGISTERS)]} {
        dict set candidates $inst 1
    } elseif {[dict exists $from_reads $inst] && [dict exists $to_writes $inst]} {
        dict set candidates $inst 1
        incr path_registers
    }
}
set neighbours {}
foreach inst [concat [dict keys $candidates] [dict keys $sliced]] {
    foreach source [fanin_registers $inst] {
        if {$source ne $inst} {
            dict lappend neighbours $inst $source
            dict lappend neighbours $source $inst
        }
    }
}

puts "slice: register graph after [expr {[clock seconds] - $slice_start}] s"

# Registers of the lanes and the tap path into columns
# This runs after a first global placement, in which these registers were free
# and went where their logic pulled them. Each register bus becomes one column
# at the median x of its bits, holding its bits in bit order. A bus that talks
# to SRAM pin registers spans the rows of those pins, so it lines up with the
# data pins that it comes from or goes to. Any other bus spans the rows that its
# bits took, and each row takes at most SLICE_BUS_PER_ROW of its bits. All of
# them are then set FIRM for the placement that follows.
proc widen_rows {low high count} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set needed [expr {($count + $::env(SLICE_BUS_PER_ROW) - 1) / $::env(SLICE_BUS_PER_ROW)}]
    if {($high - $low) / $height + 1 >= $needed} {
        return [list $low $high]
    }
    set centre [expr {($low + $high) / 2}]
    set low [expr {max([$core yMin], $centre - $needed * $height / 2)}]
    set high [expr {min([$core yMax] - $height, $low + ($needed - 1) * $height)}]
    return [list $low $high]
}

# the free site nearest to x in the row at y, searched outward in both directions
proc place_at_x {inst y x} {
    upvar #0 segments segments occupied occupied
    if {![dict exists $segments $y]} {
        return 0
    }
    set width [[$inst getMaster] getWidth]
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set best {}
    foreach segment [dict get $segments $y] {
        lassign $segment x_min x_max orient site
        set step [$site getWidth]
        set start [expr {$x_min + (max($x_min, min($x, $x_max - $width)) - $x_min) / $step * $step}]
        set found 0
        for {set distance 0} {!$found && $distance <= $x_max - $x_min} {incr distance $step} {
            if {$best ne "" && $distance >= [lindex $best 0]} {
                break
            }
            foreach candidate [list [expr {$start + $distance}] [expr {$start - $distance}]] {
                if {$candidate < $x_min || $candidate + $width > $x_max} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                # Where x lies beyond this segment, later candidates only get further.
                if {$free} {
                    set found 1
                    if {$best eq "" || abs($candidate - $x) < [lindex $best 0]} {
                        set best [list [expr {abs($candidate - $x)}] $candidate $orient]
                    }
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best distance x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    return 1
}

# the nearest SRAM pin register of a bus in the register graph
proc nearest_pin_register {members} {
    upvar #0 neighbours neighbours sliced sliced
    set seen {}
    set level $members
    for {set depth 0} {$depth < 12 && [llength $level]} {incr depth} {
        set next {}
        foreach inst $level {
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            if {[dict exists $sliced $inst] && [lindex [dict get $sliced $inst] 4] == 0} {
                return $inst
            }
            if {[dict exists $neighbours $inst]} {
                lappend next {*}[dict get $neighbours $inst]
            }
        }
        set level $next
    }
    return ""
}

proc slice_data_registers {} {
    global block dbu candidates sliced neighbours pin_registers path_registers missed occupied
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_y [[$block getCoreArea] yMin]

    # buses, with the places that the first placement gave their bits
    set buses {}
    dict for {inst flag} $candidates {
        lassign [bus_of [$inst getName]] bus bit
        set box [$inst getBBox]
        dict lappend buses $bus [list $inst $bit [$box xMin] [$box yMin]]
    }

    # Wider buses go first, so that they get their columns whole.
    set order [lsort -integer -decreasing -index 1 [lmap {bus members} $buses {list $bus [llength $members]}]]
    set data_registers 0
    foreach entry $order {
        set members [lsort -integer -index 1 [dict get $buses [lindex $entry 0]]]
        set count [llength $members]
        set xs [lsort -integer [lmap member $members {lindex $member 2}]]
        set x [lindex $xs [expr {$count / 2}]]

        set pin_rows {}
        foreach member $members {
            foreach other [expr {[dict exists $neighbours [lindex $member 0]] ? [dict get $neighbours [lindex $member 0]] : {}}] {
                if {[dict exists $sliced $other] && [lindex [dict get $sliced $other] 4] == 0} {
                    lappend pin_rows [[$other getBBox] yMin]
                }
            }
        }
        set rows [lsort -integer [expr {[llength $pin_rows] ? $pin_rows : [lmap member $members {lindex $member 3}]}]]
        set low [lindex $rows [expr {[llength $rows] / 10}]]
        set high [lindex $rows [expr {[llength $rows] * 9 / 10}]]
        lassign [widen_rows $low $high $count] low high

        set anchor [nearest_pin_register [lmap member $members {lindex $member 0}]]
        if {$anchor ne ""} {
            lassign [dict get $sliced $anchor] macro side edge pin
        } else {
            lassign {"" "" 0 ""} macro side edge pin
        }
        set index 0
        foreach member $members {
            set inst [lindex $member 0]
            set target [expr {$count > 1 ? $low + ($high - $low) * $index / ($count - 1) : ($low + $high) / 2}]
            set row [expr {$core_y + $height * int(floor(($target - $core_y) / double($height)))}]
            incr index
            set done 0
            foreach row_offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
                if {[place_at_x $inst [expr {$row + $row_offset * $height}] $x]} {
                    set done 1
                    break
                }
            }
            if {!$done} {
                lappend missed [$inst getName]
                continue
            }
            dict set sliced $inst [list $macro $side $edge $pin 1]
            incr data_registers
        }
    }

    # plan
    set handle [open $::env(BUILD_DIR)/gplace/slice_plan.csv w]
    puts $handle "instance,x,y,macro,pin,side"
    dict for {inst column} $sliced {
        set box [$inst getBBox]
        lassign $column macro side edge pin
        puts $handle [format "%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] $macro $pin $side]
    }
    close $handle
    puts "slice: $pin_registers pin registers and $data_registers registers of the lanes and the tap path\
        ($path_registers of the tap path) in columns"
    if {[llength $missed]} {
        puts "slice: [llength $missed] registers were not placed, first [lrange $missed 0 4]"
        error "slice: [llength $missed] registers of the lanes and the tap path have no place"
    }
    if {$pin_registers == 0 || $data_registers == 0} {
        error "slice: no pin registers or no registers of the lanes and the tap path found"
    }
}
