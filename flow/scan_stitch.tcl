# Scan chains by location, sourced after global placement and again after
# the clock tree (scan_by_leaf set), when each chain visits its flops leaf net
# by leaf net. Chain 15 takes the pclk flops, chains 0 to 14 share the clk
# flops equally.

set block [ord::get_db_block]
if {![info exists scan_by_leaf]} {
    set scan_by_leaf 0
}
set chain_count 16
set core_chains 15

# Clock domain of a register, found by walking its clock net back through
# clock gates and buffers to a clock port
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    set clock_root_of($net) $root
    return $root
}

# Registers by domain, each synchronizer's first stage paired with its second
# so that the chain passes from one to the other and never ends on the first.
set flops {}
set stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set base [lindex [split [$inst getName] "\$"] 0]
        if {[regexp {\.stage[12](\\?\[\d+\\?\])?$} $base]} {
            dict set stages $base $inst
        }
    }
}
set units(clk) {}
set units(pclk) {}
set paired 0
foreach inst $flops {
    set base [lindex [split [$inst getName] "\$"] 0]
    set members [list $inst]
    if {[regexp {\.stage2(\\?\[\d+\\?\])?$} $base]
        && [dict exists $stages [regsub {\.stage2(\\?\[\d+\\?\])?$} $base {.stage1\1}]]} {
        continue
    }
    if {[regexp {\.stage1(\\?\[\d+\\?\])?$} $base]} {
        set second [regsub {\.stage1(\\?\[\d+\\?\])?$} $base {.stage2\1}]
        if {![dict exists $stages $second]} {
            error "synchronizer $base has no second stage"
        }
        lappend members [dict get $stages $second]
        incr paired
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk pclk}} {
        error "[$inst getName] is clocked from '$domain', not clk or pclk"
    }
    lassign [$inst getLocation] x y
    lappend units($domain) [list $x $y $members [[[$inst findITerm CLK] getNet] getName]]
}

# Chains by location
# The clk flops are cut into 15 vertical strips of equal flop count, and each
# strip is walked from south to north in rows of 5.4 um, snaking east and
# west, which keeps the scan wires short.
proc snake {units} {
    set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {$flip} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set flip [expr {!$flip}]
    }
    return $order
}

# Leaf groups, after the clock tree
# Flops on one leaf net see nearly the same clock, so a chain that steps from
# one to the next needs no hold buffer. Within a strip the leaf groups are
# walked in snake order of their centroids, and each group in snake order of
# its own flops. Groups are cut at the strip edges to keep the chains equal.
proc leaf_order {units} {
    set groups {}
    foreach unit $units {
        dict lappend groups [lindex $unit 3] $unit
    }
    set centroids {}
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            incr sum_x [lindex $unit 0]
            incr sum_y [lindex $unit 1]
        }
        set count [llength $members]
        lappend centroids [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
    }
    set order {}
    foreach centroid [snake $centroids] {
        lappend order {*}[snake [dict get $groups [lindex $centroid 2]]]
    }
    return $order
}

if {$scan_by_leaf} {
    set groups {}
    foreach unit $units(clk) {
        dict lappend groups [lindex $unit 3] $unit
    }
    set by_x {}
    foreach leaf [lsort -integer -index 1 [lmap {leaf members} $groups {
        list $leaf [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
    }]] {
        lappend by_x {*}[lsort -integer -index 0 [dict get $groups [lindex $leaf 0]]]
    }
} else {
    set by_x [lsort -integer -index 0 $units(clk)]
}
set total 0
foreach unit $by_x {
    incr total [llength [lindex $unit 2]]
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip($chain) {}
}
set counted 0
foreach unit $by_x {
    set chain [expr {min($core_chains - 1, (2 * $counted + [llength [lindex $unit 2]]) * $core_chains / (2 * $total))}]
    lappend strip($chain) $unit
    incr counted [llength [lindex $unit 2]]
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {$scan_by_leaf} {
        set chains($chain) [leaf_order $strip($chain)]
    } else {
        set chains($chain) [snake $strip($chain)]
    }
}
if {$scan_by_leaf} {
    set chains(15) [leaf_order $units(pclk)]
} else {
    set chains(15) [snake $units(pclk)]
}

# Stitching
# Every chain runs from scan_in[i] to scan_out[i]. The RTL ties scan_out low,
# so the tie is dropped and the port is moved onto the last flop's output.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set report [open $build_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach unit $chains($chain) {
        lappend members {*}[lindex $unit 2]
    }
    if {![llength $members]} {
        error "scan chain $chain is empty"
    }
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $members {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$flop getName] is already on a chain"
        }
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [[lindex $members end] getName]]} {
        error "scan chain $chain ends on synchronizer stage [[lindex $members end] getName]"
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $net
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }

    set line [format "chain %2d  %-4s %5d flops  %s ... %s" $chain [expr {$chain < $core_chains ? "clk" : "pclk"}] \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $line
    puts $report $line
}
close $report
puts "Scan: [expr {[llength $units(clk)] + [llength $units(pclk)]}] chain units, $paired synchronizers kept in order"
