# Clock tree, port-register branches, SRAM clock taps and post-tree repair

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets route on M4 to M7, so the tree is estimated with M5 wire (about
# 19 ohm/um) in place of the platform's default clock estimate of 51.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put all 22 macros on one macro tree and clock them
# well before their registers, which costs thousands of hold buffers at the
# 50 ps hold of their inputs. They are taken off the clock nets here and tapped
# back onto the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    dict set sram_clocks [$inst getName] [$net getName]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clocks]"

# Port-register branches
# Registers on port paths get one branch per die edge, so that each edge can
# be trimmed to the mean arrival of all registers after the tree is built.
# Only registers on the ungated core clock can move to a branch. The branch
# root is a BUFx16f, which is not among the tree builder's own buffers, so the
# builder still takes the net as a clock net of its own and does not skip it
# as already buffered (CTS-0105).
set clock_net [[$block findBTerm clk] getNet]
set clock_net_name [$clock_net getName]
set port_pins [port_register_pins]
set branch_nets {}
set branch_heads {}
set branch_members {}
foreach edge {west east north south} {
    set loads {}
    set x_sum 0
    set y_sum 0
    dict for {name entry} $port_pins {
        lassign $entry pin_edge pin
        if {$pin_edge ne $edge} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $clock_net} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
        lappend loads $pin
        dict lappend branch_members $edge $name
    }
    if {![llength $loads]} {
        continue
    }
    set location [list [expr {double($x_sum) / [llength $loads] / $dbu}] [expr {double($y_sum) / [llength $loads] / $dbu}]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock_net_name -load_pins $loads \
        -buffer_name clk_port_$edge -net_name clk_port_$edge -location $location
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    [[$net getFirstOutput] getInst] rename clk_port_${edge}_root
    $net rename clk_port_$edge
    dict set branch_nets $edge clk_port_$edge
    dict set branch_heads $edge clk_port_${edge}_root
    puts [format "Port branch %-5s %5d registers, root at (%.1f, %.1f)" $edge [llength $loads] {*}$location]
}
set off_branch [expr {[dict size $port_pins] - [llength [concat {*}[dict values $branch_members]]]}]
puts "Port registers left off the branches (gated or on pclk): $off_branch"
detailed_placement

# Clock tree
# Clock inverters are cloned next to their loads first, so that the builder
# does not buffer inverted clocks.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# SRAM clock taps
# Each SRAM takes its clock from the tree below its own clock net, outside
# the port branches, at a tap near its clock pin that arrives about 40 ps
# before the registers that drive its inputs. The early clock covers most of
# the 50 ps input hold, and the address and data paths, which start in the
# bank cluster next to the pins, have hundreds of ps of setup to spare.
set sram_lead 40.0
set tap_reach [expr {round(40.0 * $dbu)}]

proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUFx* [[$inst getMaster] getName]] || [string match clk_port_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend found {*}[tree_nets [$output getNet]]
        }
    }
    return $found
}

sta::worst_slack_cmd max
set report [open $build_dir/reports/4_cts_sram_taps.rpt w]
dict for {name net_name} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "clk"} {
            lappend inputs [sta_pin $term]
        }
    }
    set reference {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {![$start is_top_level_port]} {
            set time [clock_arrival $start fast]
            if {$time ne ""} {
                lappend reference $time
            }
        }
    }
    if {![llength $reference]} {
        error "$name: no register drives its inputs"
    }
    set target [expr {[tcl::mathfunc::min {*}$reference] - $sram_lead}]

    set choice {}
    foreach net [tree_nets [$block findNet $net_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set time [clock_arrival [sta_pin $driver] fast]
        if {$time eq ""} {
            continue
        }
        lappend choice [list $net $distance $time]
    }
    set tap {}
    foreach reach [list $tap_reach [expr {2 * $tap_reach}]] {
        set early [lmap entry $choice {expr {[lindex $entry 1] <= $reach && [lindex $entry 2] <= $target ? $entry : [continue]}}]
        if {[llength $early]} {
            set tap [lindex [lsort -real -decreasing -index 2 $early] 0]
            break
        }
    }
    if {![llength $tap]} {
        set near [lmap entry $choice {expr {[lindex $entry 1] <= $tap_reach ? $entry : [continue]}}]
        if {![llength $near]} {
            set near [list [lindex [lsort -integer -index 1 $choice] 0]]
        }
        set tap [lindex [lsort -real -index 2 $near] 0]
    }
    lassign $tap net distance time
    $pin connect $net
    puts $report [format "%-45s %-30s %6.1f um  tap %6.1f ps  registers %6.1f ps" $name [$net getName] \
        [expr {double($distance) / $dbu}] $time [tcl::mathfunc::min {*}$reference]]
}
close $report
estimate_parasitics -placement

# Port-branch trim
# Each edge branch is moved up the tree while its registers arrive late, and
# gets BUFx2 stages in front of its root while they arrive early, until their
# mean arrival, averaged over the slow and fast corners, is within 8 ps of the
# mean of all the clock's registers. The stages drive only the next one, so each adds about
# 12 ps. The mean includes the port registers themselves, so it is measured
# again after every round.
set trim_step 8.0
set clock [get_clocks clk]

proc sink_arrivals {corner} {
    global clock
    set arrivals {}
    foreach pin [register_clock_pins $clock] {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            dict set arrivals [get_full_name $pin] $time
        }
    }
    return $arrivals
}

proc branch_offsets {arrivals} {
    global branch_members
    set average [mean [dict values $arrivals]]
    set offsets {}
    dict for {edge names} $branch_members {
        set times [lmap name $names {dict get $arrivals $name}]
        dict set offsets $edge [expr {[mean $times] - $average}]
    }
    return $offsets
}

for {set round 1} {$round <= 24} {incr round} {
    sta::worst_slack_cmd max
    set slow [branch_offsets [sink_arrivals slow]]
    set fast [branch_offsets [sink_arrivals fast]]
    set offsets [dict map {edge offset} $slow {expr {($offset + [dict get $fast $edge]) / 2.0}}]
    puts "Trim round $round (slow/fast): [join [lmap {edge offset} $slow {format {%s %+.1f/%+.1f} $edge $offset [dict get $fast $edge]}] {, }] ps"
    set changed 0
    dict for {edge offset} $offsets {
        set head [$block findInst [dict get $branch_heads $edge]]
        set input [$head findITerm A]
        set net [$input getNet]
        if {$offset > $trim_step} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUFx* [[$driver getMaster] getName]]} {
                puts "Branch $edge arrives late by $offset ps and already hangs on [$net getName]"
                continue
            }
            $input disconnect
            $input connect [[$driver findITerm A] getNet]
            incr changed
        } elseif {$offset < -$trim_step} {
            lassign [$head getLocation] x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                -load_pins [list [sta_pin $input]] -buffer_name clk_port_${edge}_trim \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            dict set branch_heads $edge [[[[$input getNet] getFirstOutput] getInst] getName]
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

# Port-register outliers
# A register of a branch that still lies more than 15 ps off the mean, with
# arrivals averaged over both corners, moves to the leaf net of its own
# branch, within 25 um, whose registers arrive nearest the mean.
sta::worst_slack_cmd max
set slow [sink_arrivals slow]
set fast [sink_arrivals fast]
set arrivals [dict map {name time} $slow {expr {($time + [dict get $fast $name]) / 2.0}}]
set average [mean [dict values $arrivals]]
set leaves {}
dict for {edge net_name} $branch_nets {
    foreach net [tree_nets [$block findNet $net_name]] {
        set times {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [get_full_name [sta_pin $iterm]]
            if {[dict exists $arrivals $name]} {
                lappend times [dict get $arrivals $name]
            }
        }
        if {[llength $times]} {
            dict set leaves $edge $net [mean $times]
        }
    }
}
set moved 0
set reach [expr {round(25.0 * $dbu)}]
dict for {edge names} $branch_members {
    foreach name $names {
        set offset [expr {[dict get $arrivals $name] - $average}]
        if {abs($offset) <= 15.0} {
            continue
        }
        set iterm [sta::sta_to_db_pin [lindex [dict get $port_pins $name] 1]]
        lassign [$iterm getAvgXY] found x y
        set best {}
        dict for {net estimate} [dict get $leaves $edge] {
            lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
                continue
            }
            set error [expr {abs($estimate - $average)}]
            if {![llength $best] || $error < [lindex $best 1]} {
                set best [list $net $error]
            }
        }
        if {[llength $best] && [lindex $best 1] + 5.0 < abs($offset) && [lindex $best 0] ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect [lindex $best 0]
            incr moved
        }
    }
}
puts "Port registers moved to another leaf: $moved"
estimate_parasitics -placement

# Post-tree constraints
# Port budgets now count from the measured mean arrival, so the SDC is read
# again with the tree built. Reading it resets the clock wire estimate.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
report_clock_tree $build_dir/reports/4_cts_pre_repair_clock.rpt

# Repair
# Setup binds at the slow corner and hold at the fast one. Hold gets a margin
# of 10 ps because extraction and flat timing in sign-off read hold a few ps
# worse than the placement estimate. The platform bars the HB delay cells with
# every other xp cell, and they are freed here because one of them replaces
# two or three buffers on a hold path.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
set cells_hold [llength [$block getInsts]]
puts "Repair added [expr {$cells_setup - $cells_before}] cells for setup and [expr {$cells_hold - $cells_setup}] for hold"

global_connect
estimate_parasitics -placement
write_stage 4_cts

# Reports
utl::teeFileBegin $build_dir/reports/cts.rpt
report_cts
puts "Cells added by repair: setup [expr {$cells_setup - $cells_before}], hold [expr {$cells_hold - $cells_setup}]"
foreach corner {slow fast} {
    puts [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end -max_count 20
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
utl::teeFileEnd
report_clock_tree $build_dir/reports/4_cts_clock.rpt
