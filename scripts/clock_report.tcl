# Clock tree of upt: skew, insertion delay, SRAM clock taps and hold buffers
# usage: LAYOUT_DB=... openroad -no_init -exit scripts/clock_report.tcl, with the
# settings of flow/upt.mk in the environment (make clock-report)

set design_input $::env(LAYOUT_DB)
if {![file readable $design_input]} {
    puts "clock_report: $design_input is missing"
    exit 1
}
source flow/upt_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics
# A routed database is extracted with the platform's rules, a globally routed one
# is estimated from its route and a placed one from its placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $design_input].spef
    if {![file readable $spef]} {
        set spef [file join [file dirname $design_input] clock_report.spef]
        extract_to_spef $spef
    }
    read_corner_spef $spef
    set parasitics "extracted, $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "parasitics: $parasitics"
report_worst_slack -max
report_worst_slack -min

# skew and insertion delay at each corner
foreach scene {ss ff} {
    puts "\n== $scene"
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
}

# register clock pins: insertion delay spread
set late {}
set early {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
    puts "clock_report: no register clock pins found"
    exit 1
}
set late [lsort -real $late]
set early [lsort -real $early]
puts [format "\nregister clock pins: %d" [llength $late]]
puts [format "insertion delay, late (SS): %.1f to %.1f ps" [lindex $late 0] [lindex $late end]]
puts [format "insertion delay, early (FF): %.1f to %.1f ps" [lindex $early 0] [lindex $early end]]

# SRAM clock taps
# Each SRAM clock pin against the mean arrival at the registers that drive its
# inputs, and the worst hold slack at those inputs over both corners. The trace
# back from an input passes hold buffers, so it goes up to 16 cells deep.
proc pin_registers {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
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

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts "\nSRAM clock taps (ahead = register mean minus SRAM arrival)"
puts [format "%-32s %5s %10s %10s %12s" sram regs "ahead SS" "ahead FF" "hold ps"]
set worst_hold 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set clock_pin [get_pins "$name/clk"]
    set late {}
    set early {}
    foreach register [pin_registers $inst] {
        set pin [get_pins "[$register getName]/CLK"]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
        puts "clock_report: no pin registers found for $name"
        exit 1
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [get_pins "$name/[[$iterm getMTerm] getName]"]
        }
    }
    set hold 1e9
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {$slack < $hold} {
            set hold $slack
        }
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts [format "%-32s %5d %10.1f %10.1f %12.1f" $name [llength $late] \
        [expr {[mean $late] - [get_property $clock_pin arrival_max_rise]}] \
        [expr {[mean $early] - [get_property $clock_pin arrival_min_rise]}] $hold]
}
puts [format "worst SRAM input hold slack: %.1f ps" $worst_hold]

# hold buffers by class
# Each hold buffer is counted by the pins that its chain ends on: an SRAM input,
# scan inputs only (a shift hop), or any other register or port (functional).
# Those of the hold ECO stage are named eco_hold*.
proc chain_loads {net depth} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$depth < 32 && [regexp {^(eco_)?hold} [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set classes {scan 0 sram 0 functional 0}
set masters {}
foreach inst [$block getInsts] {
    if {![regexp {^(eco_)?hold} [$inst getName]]} {
        continue
    }
    dict incr masters [[$inst getMaster] getName]
    set loads {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set loads [chain_loads [$output getNet] 0]
        }
    }
    set class functional
    set shift [llength $loads]
    foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} {
            set class sram
        }
        if {[[$load getMTerm] getName] ne "SI"} {
            set shift 0
        }
    }
    if {$class eq "functional" && $shift} {
        set class scan
    }
    dict incr classes $class
}
puts [format "hold buffers: %d (scan hops %d, SRAM inputs %d, functional %d)" \
    [tcl::mathop::+ {*}[dict values $classes]] [dict get $classes scan] [dict get $classes sram] \
    [dict get $classes functional]]
puts "hold buffer cells: $masters"
