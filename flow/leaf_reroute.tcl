# Leaf clock nets routed again before the detailed route
#
# The global router keeps the tree's layer range (M4 to M7) only for clock
# nets that drive other clock cells. A leaf net, which drives registers or
# an SRAM, routes like a signal on M2 to M7 and has no priority over the
# signals around it, so in the crowded bank rows a leaf can wind around on
# M2 and M3. On the layout of release 1.2, the leaf of bank 11's data
# registers took 71 um of guides for a 29 um box and read 174 ps of slew at
# the slow corner, and the detailed route follows the guides. Every leaf
# net with a register or SRAM clock pin over the slew bound, or with guides
# much longer than its box, is therefore routed again here on its own, in
# two incremental steps (without one of its pins, then with it), because the
# incremental router passes over a net whose pins have not moved.

set leaf_slew_bound 55.0
set leaf_span_factor 1.5
set leaf_span_slack 10.0

# Guide span and box half-perimeter of a net, in um
proc net_spans {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set box [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set gx {}
    set gy {}
    foreach guide [$net getGuides] {
        set rect [$guide getBox]
        lappend gx [$rect xMin] [$rect xMax]
        lappend gy [$rect yMin] [$rect yMax]
    }
    set span 0.0
    if {[llength $gx]} {
        set span [expr {double([tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx]
            + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]) / $dbu}]
    }
    return [list $box $span]
}

# Leaf nets: clock nets driven by a buffer, with at least one register or
# SRAM clock pin among their sinks
proc leaf_clock_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set worst 0.0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta_pin $iterm]
            if {[get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]} {
                incr sinks
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$sinks} {
            dict set leaves [$net getName] [list $net $worst]
        }
    }
    return $leaves
}

proc detoured_leaves {leaves} {
    global leaf_slew_bound leaf_span_factor leaf_span_slack
    set chosen {}
    dict for {name entry} $leaves {
        lassign $entry net slew
        lassign [net_spans $net] box span
        if {$slew > $leaf_slew_bound || $span > $leaf_span_factor * $box + $leaf_span_slack} {
            dict set chosen $name [list $net $slew $box $span]
        }
    }
    return $chosen
}

proc report_leaves {tag chosen} {
    puts "Leaf clock nets $tag: [dict size $chosen]"
    foreach entry [lsort -real -decreasing -index 2 [lmap {name value} $chosen {list $name {*}$value}]] {
        lassign $entry name net slew box span
        puts [format "    %-56s %6.1f ps  box %5.1f um  guides %5.1f um" $name $slew $box $span]
    }
}

proc reroute_leaves {chosen} {
    set held {}
    global_route -start_incremental
    dict for {name entry} $chosen {
        set net [lindex $entry 0]
        set iterm [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] end]
        $iterm disconnect
        lappend held [list $iterm $net]
    }
    global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 -allow_congestion
    global_route -start_incremental
    foreach entry $held {
        lassign $entry iterm net
        $iterm connect $net
    }
    global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 -allow_congestion
}
