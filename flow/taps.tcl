# Well taps and row ends

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_4_pins

# Rows are cut 1.08 um beside each macro and 2.16 um above and below it, which
# also removes the slivers of row between the bank rows and the core edge.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 2.16

# Tap reach
# A cell needs a tap within 30 um along each of its two wells. The bottom well
# of a row is shared with the row below and the top well with the row above,
# so a tap in either row serves. We check every point of every row, which
# covers the short rows beside the macros too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30.0 * $dbu}]
set row_height [expr {round(0.27 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
proc farthest_from_tap {low high positions} {
    if {![llength $positions]} {
        return inf
    }
    set sorted [lsort -integer $positions]
    set worst [expr {max([lindex $sorted 0] - $low, $high - [lindex $sorted end], 0)}]
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
        if {$right > $low && $left < $high} {
            set worst [expr {max($worst, ($right - $left) / 2.0)}]
        }
    }
    return $worst
}
set rows 0
set failures 0
set worst_seen 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set own [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    set below [expr {[dict exists $taps [expr {$y - $row_height}]] ? [dict get $taps [expr {$y - $row_height}]] : {}}]
    set above [expr {[dict exists $taps [expr {$y + $row_height}]] ? [dict get $taps [expr {$y + $row_height}]] : {}}]
    foreach well [list [concat $own $below] [concat $own $above]] {
        set distance [farthest_from_tap [$box xMin] [$box xMax] $well]
        if {$distance > $reach} {
            if {$failures < 10} {
                puts "ERROR: row [$row getName] at y [expr {double($y) / $dbu}] has points [expr {$distance / $dbu}] um from a tap"
            }
            incr failures
        } else {
            set worst_seen [expr {max($worst_seen, $distance)}]
        }
    }
    incr rows
}
puts [format "Taps: %d rows, %d taps, farthest point %.2f um from a tap" \
    $rows [llength [concat {*}[dict values $taps]]] [expr {$worst_seen / $dbu}]]
if {$failures} {
    error "$failures row wells beyond 30 um of a tap"
}

write_stage 2_5_taps
