# Legalization of edits only, for the stages that edit a routed or globally
# routed block
#
# Once the block is routed globally, a legalization that may move every cell
# undoes the repairs made on the route's wires: on the spread placement the
# one after setup and hold repair moved 41,138 um of cells in all (3% more
# wire length), the incremental route then rerouted most nets, clocks among
# them, and setup went from +1.7 to -176.7 ps and hold from +10.0 to
# -22.4 ps. Cells that were there before an edit, with the same master, are
# therefore locked while the edit is legalized, so that only new and resized
# cells move, and are placed again afterwards.
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [[$inst getMaster] getName]
    }
    return $snapshot
}

proc legalize_edits {snapshot} {
    set locked {}
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr moved
        }
    }
    puts "Legalizing $moved new or resized cells, [llength $locked] cells locked"
    set status [catch {detailed_placement -max_displacement {1000 300}} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        error $message
    }
    check_placement -verbose
}
