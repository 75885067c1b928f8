# Macro placement: staging bank rows, tables and landing banks

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Macros by master and instance path
set banks {}
set landing {}
set tables {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [regexp {^u_stage\.bank\\?\[(\d+)\\?\]\.} $name -> index]} {
        dict set banks $index $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {^u_refetch\..*landing\\?\[(\d+)\\?\]} $name -> index]} {
        dict set landing $index $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {^u_commit\..*(offset|length)_table} $name -> kind]} {
        dict set tables $kind $inst
    } else {
        error "unexpected macro $name ($master)"
    }
}
if {[dict size $banks] != 16 || [dict size $landing] != 4 || [dict size $tables] != 2} {
    error "expected 16 banks, 4 landing banks and 2 tables, found [dict size $banks], [dict size $landing] and [dict size $tables]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set table_width [expr {double([[[dict get $tables offset] getMaster] getWidth]) / $dbu}]

# Macro corners go on a grid of 0.432 um in x (eight sites, nine M5 tracks)
# and 2.16 um in y (eight rows, 45 M4 tracks), counted from the core origin,
# which itself sits on that grid. Rows then end cleanly beside every macro and
# the M4 pins of the macros fall on M4 tracks.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# A facing pair: the left macro is mirrored so that both pin edges open onto
# the channel between them, which holds the two macros' own registers.
proc place_pair {left right x y width channel} {
    global core_x core_y
    place_macro -macro_name [$left getName] -orientation MY \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    place_macro -macro_name [$right getName] -orientation R0 \
        -location [list [expr {$core_x + $x + $width + $channel}] [expr {$core_y + $y}]]
}

# Bank rows
# S0 to S7 run west to east along the north edge and S8 to S15 along the south
# edge, two facing pairs to a quad (quad q holds S4q to S4q+3). The four pairs
# of a row share the spare width equally, ends included.
set channel [snap 12.0 0.432]
set pair_width [expr {2 * $bank_width + $channel}]
set row_gap [snap_down [expr {($core_width - 4 * $pair_width) / 5}] 0.432]
if {$row_gap < 6.0} {
    error "bank rows leave only $row_gap um between pairs"
}
set north_y [snap_down [expr {$core_height - $bank_height}] 2.16]
set south_y 0.0
set pair_x {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [snap [expr {$row_gap + $pair * ($pair_width + $row_gap)}] 0.432]
    lappend pair_x $x
    place_pair [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]] $x $north_y $bank_width $channel
    place_pair [dict get $banks [expr {8 + 2 * $pair}]] [dict get $banks [expr {9 + 2 * $pair}]] $x $south_y $bank_width $channel
}

# Middle band
# Every horizontal crossbar wire crosses the middle band, because M4 is
# blocked over the bank rows.
set band_bottom [expr {$south_y + $bank_height}]
set band_top $north_y
set band_height [expr {$band_top - $band_bottom}]
if {$band_height < 70.0} {
    error "middle band is $band_height um tall, below 70 um"
}

# Landing banks
# [L0|L1] above [L2|L3] at the east end of the band, in line with the east
# ends of the bank rows, next to the unpack lanes and the ras_ pins.
set landing_gap 4.32
set landing_x [lindex $pair_x 3]
set stack_height [expr {2 * $bank_height + $landing_gap}]
if {$stack_height > $band_height} {
    error "landing banks ($stack_height um) do not fit the middle band ($band_height um)"
}
set landing_y [snap_down [expr {$band_bottom + ($band_height - $stack_height) / 2}] 2.16]
place_pair [dict get $landing 2] [dict get $landing 3] $landing_x $landing_y $bank_width $channel
place_pair [dict get $landing 0] [dict get $landing 1] $landing_x [snap [expr {$landing_y + $bank_height + $landing_gap}] 2.16] $bank_width $channel

# Tables
# The offset and length tables face each other in the middle of the band,
# halfway between the sequencer at the centre and the landing banks.
set table_pair_width [expr {2 * $table_width + $channel}]
set table_x [snap [expr {($core_width / 2 + $landing_x) / 2 - $table_pair_width / 2}] 0.432]
set table_y [snap_down [expr {$band_bottom + ($band_height - $bank_height) / 2}] 2.16]
place_pair [dict get $tables offset] [dict get $tables length] $table_x $table_y $table_width $channel

foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# Bank clusters
# Each bank channel is an exclusive region for the request registers of its
# two banks, so no other logic takes the space next to the SRAM pins.
set halo 1.08
for {set pair 0} {$pair < 8} {incr pair} {
    set left [expr {$pair < 4 ? 2 * $pair : 8 + 2 * ($pair - 4)}]
    set right [expr {$left + 1}]
    set bbox [[dict get $banks $left] getBBox]
    set x1 [expr {[$bbox xMax] + round($halo * $dbu)}]
    set x2 [expr {[[[dict get $banks $right] getBBox] xMin] - round($halo * $dbu)}]
    set region [odb::dbRegion_create $block bank_channel_$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 [$bbox yMin] $x2 [$bbox yMax]
    set group [odb::dbGroup_create $region bank_cluster_$pair]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_stage\.bank\\?\[(\d+)\\?\]\.u_bank\.} [$inst getName] -> index]
            && ($index == $left || $index == $right) && ![$inst isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "no bank cluster cells found for S$left and S$right"
    }
    puts [format "Channel S%d|S%d: %d cells" $left $right $members]
}

# Checks
# Every macro lies in the core, on the manufacturing grid, with its M4 pins on
# M4 tracks (corner on the 0.048 um pitch), at least one halo from the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set m4_pitch [expr {round(0.048 * $dbu)}]
set keep [expr {round($halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
set errors 0
set report [open $build_dir/reports/macros.rpt w]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-45s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ERROR: [$inst getName] leaves the core"
        incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "ERROR: [$inst getName] is off the manufacturing grid"
        incr errors
    }
    if {[$box yMin] % $m4_pitch} {
        puts "ERROR: [$inst getName] has its pins off the M4 tracks"
        incr errors
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {max($gap_x, $gap_y) < $keep} {
            puts "ERROR: [$inst getName] is closer than $halo um to [$other getName]"
            incr errors
        }
    }
}
close $report
if {$errors} {
    error "$errors macro placement errors"
}
puts [format "Macros: %d placed, middle band %.2f um, row gap %.3f um, channel %.3f um" \
    [llength $macros] $band_height $row_gap $channel]

write_stage 2_3_macros
