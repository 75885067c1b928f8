# Port-register clock trim on global-route wires
#
# The specification holds every register on a port path within 50 ps of the
# mean clock arrival of its clock's registers, at every corner. The tree stage
# trims each edge branch as a whole on estimated wires. On global-route wires
# the branches spread out inside: on the setup-family RTL, north leaves read
# from -46.9 to +61.1 ps at the slow corner, the leaves that the slew split
# hung below their own BUFx12 were the latest, and the one scan-chain tail
# register on a gated leaf read +97.8 ps. A level of the tree there costs 60
# to 130 ps, so moving a whole leaf up a level overshoots.
#
# This trim works register by register on the parasitics that are loaded,
# and only inside the register's own gated or free subtree:
# - a late port register moves onto the input net of its leaf buffer, or of
#   one of the two buffers above it, where the measured arrival at that
#   net's pin nearest to it lands it within the trim limit at both corners;
# - failing that, it moves onto a nearby leaf net of the same subtree whose
#   registers arrive within the limit, nearest the mean;
# - an early leaf gets one delay buffer in front of its leaf buffer.
# A net takes at most a few moved registers, so that the others on it keep
# their arrival, and a leaf keeps at least one register. Leaf buffers are
# not sized up. On two layouts that took the spread from 56.8 to 76.2 ps and
# from 23.9 to 37.3 ps, because a larger leaf buffer loads the net above it
# and delays its other leaves.
# Returns the names of the nets whose pins moved, which must be routed again;
# new cells are found by the caller, which also legalizes them.

set port_trim_delay_cell BUFx4f_ASAP7_75t_L
set port_trim_count 0
set port_trim_reach 30.0
set port_trim_net_cap 4
# A branch net can be long: on the layout of commit 91e4892 the registers
# moved up onto the south branch's first net read 177.2 ps of clock slew at
# the slow corner. A register only moves where the pin beside it has at most
# this slew.
set port_trim_slew 45.0

# Port registers of one clock as {pin name: {slow offset, fast offset, iterm}},
# offsets in ps from the mean arrival of all of that clock's registers
proc port_clock_offsets {clock_name} {
    set clock [get_clocks $clock_name]
    sta::worst_slack_cmd max
    set members {}
    set arrivals {slow {} fast {}}
    foreach pin [register_clock_pins $clock] {
        set name [get_full_name $pin]
        dict set members $name 1
        foreach corner {slow fast} {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                dict lappend arrivals $corner $time
            }
        }
    }
    set means {}
    foreach corner {slow fast} {
        dict set means $corner [mean [dict get $arrivals $corner]]
    }
    set offsets {}
    dict for {name entry} [port_register_pins] {
        if {![dict exists $members $name]} {
            continue
        }
        set pin [lindex $entry 1]
        set slow [clock_arrival $pin slow]
        set fast [clock_arrival $pin fast]
        if {$slow eq "" || $fast eq ""} {
            error "port register $name has no propagated clock"
        }
        dict set offsets $name [list [expr {$slow - [dict get $means slow]}] \
            [expr {$fast - [dict get $means fast]}] [sta::sta_to_db_pin $pin]]
    }
    return $offsets
}

proc port_offset_worst {offsets} {
    set worst 0.0
    dict for {name entry} $offsets {
        lassign $entry slow fast
        set worst [expr {max($worst, abs($slow), abs($fast))}]
    }
    return $worst
}

# Arrival difference between two pins, per corner
proc arrival_gain {from_iterm to_iterm} {
    set gain {}
    foreach corner {slow fast} {
        set early [clock_arrival [sta_pin $from_iterm] $corner]
        set late [clock_arrival [sta_pin $to_iterm] $corner]
        if {$early eq "" || $late eq ""} {
            return {}
        }
        lappend gain [expr {$late - $early}]
    }
    return $gain
}

# First cell above a clock net that is not a buffer: the clock gate,
# inverter or port whose subtree the net belongs to
proc clock_subtree_root {net} {
    for {set level 0} {$level < 40} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return "cell [$inst getName]"
        }
        set net [$input getNet]
    }
    return none
}

# Leaf nets of one clock: nets driven by a buffer that clock registers, as
# {net name: {subtree root, {x y iterm} of each register clock pin}}
proc clock_leaf_nets {clock_name} {
    set leaves {}
    foreach pin [register_clock_pins [get_clocks $clock_name]] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $leaves $name]} {
            dict set leaves $name [list [clock_subtree_root $net] {}]
        }
        lassign [$iterm getAvgXY] found x y
        set entry [dict get $leaves $name]
        dict set leaves $name [list [lindex $entry 0] [concat [lindex $entry 1] [list [list $x $y $iterm]]]]
    }
    return $leaves
}

# Input pin of a net nearest to a point. A long clock net reaches its far
# pins well after its driver switches, so a register hung on the net is timed
# from the pin beside it rather than from the driver.
proc nearest_input {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $iterm]
        }
    }
    return [lindex $nearest 1]
}

proc trim_port_clocks {clock_name limit report} {
    global port_trim_delay_cell port_trim_reach port_trim_net_cap port_trim_slew
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set offsets [port_clock_offsets $clock_name]
    set file [open $report w]
    puts $file [format "Port registers of %s: %d, worst offset %.1f ps, trim limit %.1f ps" \
        $clock_name [dict size $offsets] [port_offset_worst $offsets] $limit]

    # Leaves with a port register beyond the limit
    set leaves {}
    dict for {name entry} $offsets {
        lassign $entry slow fast iterm
        if {abs($slow) > $limit || abs($fast) > $limit} {
            dict lappend leaves [[$iterm getNet] getName] $name
        }
    }

    set moves {}
    set added {}
    set move_cap 8
    set strays {}
    set nearby 0
    set delayed 0
    set left {}
    dict for {net_name names} $leaves {
        set net [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set input [$driver findITerm A]
        set late [lmap name $names {expr {max([lindex [dict get $offsets $name] 0], [lindex [dict get $offsets $name] 1]) > $limit ? $name : [continue]}}]
        set early [lmap name $names {expr {min([lindex [dict get $offsets $name] 0], [lindex [dict get $offsets $name] 1]) < -$limit ? $name : [continue]}}]
        if {![string match BUF* $master] || $input eq "NULL"} {
            lappend left "$net_name: driven by $master, not a buffer"
            continue
        }
        if {[llength $late] && [llength $early]} {
            lappend left "$net_name: registers beyond the limit on both sides"
            continue
        }
        if {[llength $late]} {
            # The register may move up to three levels, onto the input net
            # of its leaf buffer or of the buffers above it, which is the
            # same clock behind the same gate. The level whose pin nearest
            # the register arrives nearest the mean is taken, if that is
            # within the limit at both corners. Each net takes at most a few moved registers,
            # so that the others on it keep their arrival.
            set levels {}
            set buffer $driver
            for {set level 1} {$level <= 3} {incr level} {
                set above [[$buffer findITerm A] getNet]
                set source [$above getFirstOutput]
                if {$source eq "NULL"} {
                    break
                }
                lappend levels [list $above $source]
                set buffer [$source getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} {
                    break
                }
            }
            set stay {}
            foreach name $late {
                lassign [dict get $offsets $name] slow fast iterm
                lassign [$iterm getAvgXY] found x y
                set best {}
                foreach entry $levels {
                    lassign $entry above source
                    if {[dict exists $added [$above getName]] && [dict get $added [$above getName]] >= $move_cap} {
                        continue
                    }
                    set nearest [nearest_input $above $x $y]
                    if {[get_property [sta_pin $nearest] slew_max] > $port_trim_slew} {
                        continue
                    }
                    set gain [arrival_gain $nearest $iterm]
                    if {![llength $gain]} {
                        continue
                    }
                    set new_slow [expr {$slow - [lindex $gain 0]}]
                    set new_fast [expr {$fast - [lindex $gain 1]}]
                    set worst [expr {max(abs($new_slow), abs($new_fast))}]
                    if {$worst <= $limit && (![llength $best] || $worst < [lindex $best 0])} {
                        set best [list $worst $above $new_slow $new_fast]
                    }
                }
                if {[llength $best]} {
                    lassign $best worst above new_slow new_fast
                    lappend moves [list $iterm $net $above $slow $fast $new_slow $new_fast]
                    dict incr added [$above getName]
                } else {
                    lappend stay $name
                }
            }
            foreach name $stay {
                lappend strays $name
            }
        } elseif {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal]
                && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]]} {
            # A register that an earlier round moved up onto a branch net
            # and now reads early must not delay the whole branch below it.
            lappend left "$net_name: early registers on a net that also drives clock buffers"
        } else {
            # Made with the timer's own edit commands: insert_buffer
            # legalizes at once, which on a routed database without a
            # placer session stops in the placer (signal 8). The ECO's
            # legalization places it with the other new cells.
            set name port_clock_delay_[incr ::port_trim_count]
            set above [$input getNet]
            make_instance $name [lindex [get_lib_cells */$port_trim_delay_cell] 0]
            odb::dbNet_create $block ${name}_net
            disconnect_pin [$above getName] [sta_pin $input]
            connect_pin [$above getName] $name/A
            connect_pin ${name}_net $name/Y
            connect_pin ${name}_net [sta_pin $input]
            set buffer [$block findInst $name]
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            [$block findNet ${name}_net] setSigType CLOCK
            puts $file [format "%-45s %s in front of %s for %d early registers" $net_name \
                $port_trim_delay_cell [$driver getName] [llength $early]]
            incr delayed
        }
    }

    # Nearby leaves
    # A late register that no level above its leaf can take goes to the leaf
    # net of its own subtree, within reach, whose nearest register lands it
    # nearest the mean, if that is within the limit at both corners.
    if {[llength $strays]} {
        set reach [expr {round($port_trim_reach * $dbu)}]
        set leaf_nets [clock_leaf_nets $clock_name]
        set sinks_left {}
        dict for {leaf entry} $leaf_nets {
            dict set sinks_left $leaf [llength [lindex $entry 1]]
        }
        foreach move $moves {
            set old_name [[lindex $move 1] getName]
            if {[dict exists $sinks_left $old_name]} {
                dict incr sinks_left $old_name -1
            }
        }
        foreach name $strays {
            lassign [dict get $offsets $name] slow fast iterm
            set pin [sta_pin $iterm]
            set mean_slow [expr {[clock_arrival $pin slow] - $slow}]
            set mean_fast [expr {[clock_arrival $pin fast] - $fast}]
            set own [[$iterm getNet] getName]
            set root [clock_subtree_root [$iterm getNet]]
            lassign [$iterm getAvgXY] found x y
            set best {}
            dict for {leaf entry} $leaf_nets {
                lassign $entry leaf_root sinks
                if {$leaf eq $own || $leaf_root ne $root
                    || ([dict exists $added $leaf] && [dict get $added $leaf] >= $port_trim_net_cap)} {
                    continue
                }
                set nearest {}
                foreach sink $sinks {
                    lassign $sink sink_x sink_y sink_iterm
                    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                    if {$distance <= $reach && (![llength $nearest] || $distance < [lindex $nearest 0])} {
                        set nearest [list $distance $sink_iterm]
                    }
                }
                if {![llength $nearest]} {
                    continue
                }
                set sink_pin [sta_pin [lindex $nearest 1]]
                if {[get_property $sink_pin slew_max] > $port_trim_slew} {
                    continue
                }
                set sink_slow [clock_arrival $sink_pin slow]
                set sink_fast [clock_arrival $sink_pin fast]
                if {$sink_slow eq "" || $sink_fast eq ""} {
                    continue
                }
                set new_slow [expr {$sink_slow - $mean_slow}]
                set new_fast [expr {$sink_fast - $mean_fast}]
                set worst [expr {max(abs($new_slow), abs($new_fast))}]
                if {$worst <= $limit && (![llength $best] || $worst < [lindex $best 0])} {
                    set best [list $worst $leaf $new_slow $new_fast]
                }
            }
            if {![llength $best] || ![dict exists $sinks_left $own] || [dict get $sinks_left $own] <= 1} {
                lappend left [format "%s: late by %+.1f/%+.1f ps, no leaf within %.0f um takes it" \
                    $name $slow $fast $port_trim_reach]
                continue
            }
            lassign $best worst leaf new_slow new_fast
            lappend moves [list $iterm [$iterm getNet] [$block findNet $leaf] $slow $fast $new_slow $new_fast]
            dict incr added $leaf
            incr nearby
            dict incr sinks_left $own -1
        }
    }

    # Register moves last
    set changed {}
    foreach move $moves {
        lassign $move iterm old_net new_net slow fast new_slow new_fast
        set pin [sta_pin $iterm]
        disconnect_pin [$old_net getName] $pin
        connect_pin [$new_net getName] $pin
        dict set changed [$old_net getName] $old_net
        dict set changed [$new_net getName] $new_net
        puts $file [format "%-45s moved from %s to %s: %+.1f/%+.1f ps, estimated %+.1f/%+.1f (slow/fast)" \
            [[$iterm getInst] getName] [$old_net getName] [$new_net getName] $slow $fast $new_slow $new_fast]
    }
    foreach entry $left {
        puts $file "Not trimmed: $entry"
    }
    puts $file "Leaves beyond the limit: [dict size $leaves]; registers moved: [llength $moves], of them to nearby leaves: $nearby, delay buffers: $delayed"
    close $file
    puts "Port clock trim: [dict size $leaves] leaves beyond $limit ps, [llength $moves] registers moved ($nearby to nearby leaves), $delayed delay buffers"
    return [dict keys $changed]
}
