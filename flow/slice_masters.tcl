# sliced registers and their footprints
# The resizer sizes registers in place, and a wider one beside a FIRM neighbour
# overlaps where the legalizer may not move either. Setup repair therefore runs
# with the scan flops wider than the planned one barred (repair_setup_in_slices),
# so that it buffers or resizes around a register instead of widening it. Each
# repair is still followed by a check of the sliced registers: a swap to another
# threshold flavour of the same width stands, and a wider cell (from electrical
# or hold repair) is returned to the planned width in the flavour that the
# repair chose.
set block [ord::get_db_block]
set planned_width [[[ord::get_db] findMaster $::env(SCAN_FLOP)] getWidth]
regexp {^(.*_ASAP7_75t_)[A-Z]+$} $::env(SCAN_FLOP) -> planned_stem
set slice_instances {}
set handle [open $::env(BUILD_DIR)/gplace/slice_plan.csv]
gets $handle
while {[gets $handle line] >= 0} {
    lappend slice_instances [$block findInst [lindex [split $line ,] 0]]
}
close $handle

proc restore_slice_masters {} {
    upvar #0 slice_instances slice_instances planned_width planned_width planned_stem planned_stem
    set restored 0
    set swapped 0
    foreach inst $slice_instances {
        set master [$inst getMaster]
        if {[$master getWidth] == $planned_width} {
            if {[$master getName] ne $::env(SCAN_FLOP)} {
                incr swapped
            }
            continue
        }
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        $inst swapMaster [[ord::get_db] findMaster $planned_stem$flavour]
        incr restored
    }
    puts "slice: $restored sliced registers returned to the planned width, $swapped in another flavour"
}

# Setup repair with the wider scan flops barred. A widened sliced register
# returned to the planned width after the repair gave back what the repair had
# won: at global route, 23 such registers took the worst slack from +10.0 ps to
# -20.6 ps. Registers outside the slices are barred from widening too, since
# the resizer has no per-instance choice of masters.
proc repair_setup_in_slices {args} {
    upvar #0 planned_width planned_width
    set family [string map {x1_ x*_} $::env(SCAN_FLOP)]
    regsub {_[A-Z]+$} $family {_*} family
    set wider {}
    foreach cell [get_lib_cells */$family] {
        set master [[ord::get_db] findMaster [get_name $cell]]
        if {$master ne "NULL" && [$master getWidth] > $planned_width} {
            lappend wider $cell
        }
    }
    if {![llength $wider]} {
        error "repair_setup_in_slices: no scan flop wider than $::env(SCAN_FLOP) found for $family"
    }
    set_dont_use $wider
    puts "slice: [llength $wider] wider scan flops barred during setup repair"
    set status [catch {repair_timing -setup {*}$args} message options]
    unset_dont_use $wider
    return -options $options $message
}
