# Clock tree figures by corner: skew, insertion delay and port-register spread

# Arrival of the rising clock edge at a pin, in ps, for one corner. Like the
# port budgets of the SDC, it is taken midway between the early and the late
# arrival, and it is empty when no propagated clock reaches the pin.
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] && $scene eq $corner} {
                set edge [[sta::find_clock $clock] time rise]
                lappend times [expr {[$path arrival] - $edge}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    return [sta::time_sta_ui [expr {($early + $late) / 2.0}]]
}

# Register clock pins by clock, leaving out macros and clock gates, which are
# not sinks of the tree for the budgets either.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$cell eq "" || [string match ICG* [get_name $cell]]} {
            continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Edge of a port, from its prefix
proc port_edge {name} {
    switch -glob -- $name {
        ing_* { return west }
        ras_* { return east }
        axi_* { return north }
        default { return south }
    }
}

# Registers on timed port paths, as {clock pin name: {edge pin}}. An input counts
# when a timed check (not a path delay) ends at a register, and an output
# when a register starts its fan-in cone.
proc port_register_pins {} {
    set found {}
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend inputs $port
        }
    }
    set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {[$end is_path_delay] || ![$end is_check]} {
            continue
        }
        set start [get_property $end startpoint]
        if {![$start is_top_level_port]} {
            continue
        }
        set clock_pin [[$end target_clk_path] pin]
        dict set found [get_full_name $clock_pin] [list [port_edge [get_full_name $start]] $clock_pin]
    }
    foreach edge {west east north south} {
        set outputs {}
        foreach port [get_ports -filter "direction == output"] {
            if {[port_edge [get_full_name $port]] eq $edge} {
                lappend outputs $port
            }
        }
        if {![llength $outputs]} {
            continue
        }
        foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
            if {![$pin is_top_level_port]} {
                dict set found [get_full_name $pin] [list $edge $pin]
            }
        }
    }
    return $found
}

# The STA pin of an odb instance terminal
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Skew, insertion delay and port-register spread for every clock at every
# corner. Returns the worst port-register offset from the mean, in ps.
proc write_clock_report {report} {
    sta::worst_slack_cmd max
    set ports [port_register_pins]
    set worst 0.0
    set lines {}
    lappend lines [format "%-6s %-5s %7s %9s %9s %9s %8s %7s %9s" \
        clock corner sinks "mean ps" "min ps" "max ps" "skew ps" ports "spread ps"]
    set details {}
    set banks {}
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set pins [register_clock_pins $clock]
        foreach corner [sta::scenes] {
            set arrivals {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner]
                if {$time ne ""} {
                    dict set arrivals [get_full_name $pin] $time
                }
            }
            if {![dict size $arrivals]} {
                lappend lines [format "%-6s %-5s %7d  no propagated clock" $name $corner [llength $pins]]
                continue
            }
            set values [dict values $arrivals]
            set average [mean $values]
            set offsets {}
            dict for {pin time} $arrivals {
                if {[dict exists $ports $pin]} {
                    dict lappend offsets [lindex [dict get $ports $pin] 0] [expr {$time - $average}]
                }
            }
            set spread 0.0
            dict for {edge values_at_edge} $offsets {
                foreach offset $values_at_edge {
                    set spread [expr {max($spread, abs($offset))}]
                }
                lappend details [format "%-6s %-5s %-6s %6d %+9.1f %+9.1f %+9.1f" $name $corner $edge \
                    [llength $values_at_edge] [mean $values_at_edge] \
                    [tcl::mathfunc::min {*}$values_at_edge] [tcl::mathfunc::max {*}$values_at_edge]]
            }

            set clusters {}
            dict for {pin time} $arrivals {
                if {[regexp {^u_stage\.bank\[(\d+)\]\.} $pin -> bank]} {
                    dict lappend clusters $bank $time
                }
            }
            if {[dict size $clusters]} {
                set cluster_means [lmap bank [lsort -integer [dict keys $clusters]] {mean [dict get $clusters $bank]}]
                lappend banks [format "%-6s %-5s %5.1f ps between cluster means:%s" $name $corner \
                    [expr {[tcl::mathfunc::max {*}$cluster_means] - [tcl::mathfunc::min {*}$cluster_means]}] \
                    [join [lmap value $cluster_means {format " %.0f" $value}] ""]]
            }

            set port_count [llength [concat {*}[dict values $offsets]]]
            set minimum [tcl::mathfunc::min {*}$values]
            set maximum [tcl::mathfunc::max {*}$values]
            lappend lines [format "%-6s %-5s %7d %9.1f %9.1f %9.1f %8.1f %7d %9.1f" $name $corner \
                [dict size $arrivals] $average $minimum $maximum [expr {$maximum - $minimum}] $port_count $spread]
            set worst [expr {max($worst, $spread)}]
        }
    }

    # Clock-pin slew, the worst over the loaded corners
    set slew_worst 0.0
    set slew_pin ""
    foreach clock [get_clocks *] {
        foreach pin [register_clock_pins $clock] {
            set slew [get_property $pin slew_max]
            if {$slew > $slew_worst} {
                set slew_worst $slew
                set slew_pin [get_full_name $pin]
            }
        }
    }

    set text [join $lines "\n"]
    append text "\n\nPort registers by edge, offset from the clock's mean arrival (ps)\n"
    append text [format "%-6s %-5s %-6s %6s %9s %9s %9s\n" clock corner edge count mean min max]
    append text [join $details "\n"]
    append text "\n\nBank clusters S0 to S15, mean arrival (ps)\n"
    append text [join $banks "\n"]
    append text [format "\n\nLargest register clock-pin slew: %.1f ps at %s" $slew_worst $slew_pin]
    append text [format "\nWorst port-register offset from the mean: %.1f ps\n" $worst]
    puts $text
    set file [open $report w]
    puts $file $text
    close $file
    return $worst
}

# Run on its own, the report loads CLOCK_REPORT_STAGE (default 6_final) in
# the mode CLOCK_REPORT_MODE (default func).
if {[info procs ::load_stage] eq ""} {
    source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
    set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "6_final"}]
    set mode [expr {[info exists ::env(CLOCK_REPORT_MODE)] ? $::env(CLOCK_REPORT_MODE) : "func"}]
    set ::clock_tree_built 1
    load_stage $stage $mode
    set_wire_rc -clock -layer M5

    # Parasitics: the stage's own SPEF, else extraction of a routed
    # database, else the global routes, else placement
    set spef $build_dir/$stage.spef
    if {[file exists $spef]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    } elseif {[string match 5_2* $stage] || [string match 5_3* $stage] || [string match 6_* $stage]} {
        set spef $build_dir/reports/${stage}_clock_report.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    write_clock_report $build_dir/reports/${stage}_${mode}_clock.rpt
}

# Slack at both corners, area, design rules and the worst paths, for the
# stage reports
proc report_stage_timing {} {
    foreach corner {slow fast} {
        puts [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    report_design_area
    puts "Design rules: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end -max_count 20
    report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
}

# Register clock pins over a slew bound, with their nets: the count, the
# worst pin, and for each net its driver, sinks, half-perimeter of its pins
# and, once the block is routed globally, the span of its route guides, so
# that a detoured clock net shows as a guide span well over its box.
proc clock_slew_census {tag bound {detail 10}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set over {}
    set worst 0.0
    set worst_pin ""
    set pins 0
    foreach clock [get_clocks *] {
        foreach pin [register_clock_pins $clock] {
            incr pins
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $bound} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                set name [$net getName]
                if {![dict exists $over $name] || [lindex [dict get $over $name] 1] < $slew} {
                    set count [expr {[dict exists $over $name] ? [lindex [dict get $over $name] 0] + 1 : 1}]
                    dict set over $name [list $count $slew $net]
                } else {
                    dict set over $name [lreplace [dict get $over $name] 0 0 [expr {[lindex [dict get $over $name] 0] + 1}]]
                }
            }
        }
    }
    set total [tcl::mathop::+ 0 {*}[lmap {name entry} $over {lindex $entry 0}]]
    puts [format "Clock-pin slew %s: %d of %d register clock pins over %.0f ps on %d nets, worst %.1f ps at %s" \
        $tag $total $pins $bound [dict size $over] $worst $worst_pin]
    set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $over {list $name {*}$entry}]]
    foreach entry [lrange $ranked 0 [expr {$detail - 1}]] {
        lassign $entry name count slew net
        set driver [$net getFirstOutput]
        set driver_text [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set guide_text ""
        set guides [$net getGuides]
        if {[llength $guides]} {
            set gx {}
            set gy {}
            set layers {}
            foreach guide $guides {
                set box [$guide getBox]
                lappend gx [$box xMin] [$box xMax]
                lappend gy [$box yMin] [$box yMax]
                dict incr layers [[$guide getLayer] getName]
            }
            set span [expr {double([tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx]
                + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]) / $dbu}]
            set guide_text [format "  guides %d, span %.1f um, layers %s" [llength $guides] $span $layers]
        }
        puts [format "    %-48s %3d over, %6.1f ps, %3d pins, box %.1f um, driver %s%s" $name $count $slew \
            [llength [$net getITerms]] $hpwl $driver_text $guide_text]
    }
    return [list $total $worst]
}
