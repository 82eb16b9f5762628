# sliced registers and their planned cells
# The resizer sizes registers in place, and a wider one beside a FIRM neighbour
# overlaps where the legalizer may not move either. Each repair is therefore
# followed by a return of the sliced registers to the scan flop that the slice
# plan was made for. Timing-driven global placement already resizes them.
set block [ord::get_db_block]
set planned_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set slice_masters {}
set handle [open $::env(BUILD_DIR)/gplace/slice_plan.csv]
gets $handle
while {[gets $handle line] >= 0} {
    set inst [$block findInst [lindex [split $line ,] 0]]
    dict set slice_masters $inst $planned_master
}
close $handle

proc restore_slice_masters {} {
    upvar #0 slice_masters slice_masters
    set restored 0
    dict for {inst master} $slice_masters {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "slice: $restored sliced registers returned to their planned cells"
}
