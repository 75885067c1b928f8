# Clock tree, port-register branches and SRAM clock taps

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets route on M4 to M7, so the tree is estimated with M5 wire (about
# 19 ohm/um) in place of the platform's default clock estimate of 51.
set_wire_rc -clock -layer M5

# SRAM clock gates
# A staging pair's gate clocks its two SRAMs and 20 registers (write selects,
# CE and WE), and the placer puts it near those registers, up to 150 um from
# the SRAMs. The SRAMs then take their clock from the far end of the gated
# subtree, up to 90 ps after the bank's address and data registers, and their
# inputs needed 2,400 hold buffers. A gate with few sinks is therefore moved
# to its SRAMs, so that they can tap its output directly, and the tree builder
# carries the clock on to the registers from there. The landing and commit
# gates clock hundreds of registers and stay where they are.
set gate_sink_limit 64
set gate_moves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$sinks <= $gate_sink_limit} {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        dict lappend gate_moves [[$driver getInst] getName] [list $x $y]
    }
}
dict for {name pins} $gate_moves {
    set gate [$block findInst $name]
    set x [expr {round([mean [lmap pin $pins {lindex $pin 0}]])}]
    set y [expr {round([mean [lmap pin $pins {lindex $pin 1}]])}]
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Gate %s moved %.1f um to its SRAMs" $name [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
}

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
# Registers on port paths get a branch per die edge, so that each branch can
# be trimmed to the mean arrival of all registers after the tree is built.
# An edge with more than 300 such registers gets two, split at the median
# along the edge. With one branch for the 863 north registers, the tree
# builder's upper levels spanned the whole edge. On the same placement, the
# port registers lay up to 46.4 ps from the mean at the end of the tree
# stage and 47.7 ps on a global route of it, against 28.9 and 32.2 ps with
# the long edges split.
# Only registers on the ungated core clock can move to a branch. Clock gates
# whose enable comes from a port stay on the main tree with their subtrees.
# The branch root is a BUFx16f, which is not among the tree builder's own
# buffers, so the builder still takes the net as a clock net of its own and
# does not skip it as already buffered (CTS-0105).
set clock_net [[$block findBTerm clk] getNet]
set clock_net_name [$clock_net getName]
set port_pins [port_register_pins]
set branch_nets {}
set branch_heads {}
set branch_members {}
set branch_split 300
foreach edge {west east north south} {
    set entries {}
    dict for {name entry} $port_pins {
        lassign $entry pin_edge pin
        if {$pin_edge ne $edge} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $clock_net || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend entries [list $x $y $pin $name]
    }
    if {![llength $entries]} {
        continue
    }

    if {[llength $entries] > $branch_split} {
        set axis [expr {$edge in {north south} ? 0 : 1}]
        set sorted [lsort -integer -index $axis $entries]
        set half [expr {[llength $sorted] / 2}]
        set groups [list ${edge}_1 [lrange $sorted 0 $half-1] ${edge}_2 [lrange $sorted $half end]]
    } else {
        set groups [list $edge $entries]
    }
    foreach {branch group} $groups {
        set x_sum 0
        set y_sum 0
        set loads {}
        foreach entry $group {
            lassign $entry x y pin name
            incr x_sum $x
            incr y_sum $y
            lappend loads $pin
            dict lappend branch_members $branch $name
        }
        set location [list [expr {double($x_sum) / [llength $loads] / $dbu}] [expr {double($y_sum) / [llength $loads] / $dbu}]]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock_net_name -load_pins $loads \
            -buffer_name clk_port_$branch -net_name clk_port_$branch -location $location
        set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        [[$net getFirstOutput] getInst] rename clk_port_${branch}_root
        $net rename clk_port_$branch
        dict set branch_nets $branch clk_port_$branch
        dict set branch_heads $branch clk_port_${branch}_root
        puts [format "Port branch %-7s %5d registers, root at (%.1f, %.1f)" $branch [llength $loads] {*}$location]
    }
}
set off_branch [expr {[dict size $port_pins] - [llength [concat {*}[dict values $branch_members]]]}]
puts "Port registers left off the branches (gated or on pclk): $off_branch"
detailed_placement -max_displacement {1000 300}

# Clock tree
# Clock inverters are cloned next to their loads first, so that the builder
# does not buffer inverted clocks. Levels are balanced across the unit gates,
# whose subtrees hold from 72 to several thousand registers.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# The builder puts a leaf buffer at the centre of its sinks, which can lie
# over a macro more than the default reach of 100 rows from a free site
# (DPL-0036 on clkbuf_leaf_6_clk_port_north of the setup-family RTL). Clock
# cells therefore get the reach that the hold buffers get in repair.
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
write_clock_report $build_dir/reports/4_1_cts_tree_clock.rpt

# SRAM clock taps
# Each SRAM takes its clock from the tree below its own clock net, outside
# the port branches, through a buffer of its own at a tap near its clock pin,
# so that it arrives about 40 ps before the registers that drive its inputs.
# The early clock covers most of the 50 ps input hold, and the address and
# data paths, which start in the bank cluster next to the pins, have hundreds
# of ps of setup to spare. The buffer keeps the macro pin and its wire off the
# tap, which would otherwise slow the bank gates on the same leaf by up to
# 90 ps.
set sram_lead 40.0
set tap_delay 20.0
set tap_reach [expr {round(40.0 * $dbu)}]

proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUFx* [[$inst getMaster] getName]] || [string match clk_port_* [$inst getName]]
            || [string match sram_clk_tap* [$inst getName]]} {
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
    set target [expr {[tcl::mathfunc::min {*}$reference] - $sram_lead - $tap_delay}]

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
dict for {name net_name} $sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [[[$pin getNet] getFirstOutput] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list [sta_pin $pin]] -buffer_name sram_clk_tap \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    [$pin getNet] setSigType CLOCK
}
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement

# Clock-pin slew
# Where the builder stops an H-tree early, a branch buffer can drive sinks up
# to 100 um away, with 200 ps of slew at the far ones, and a gated leaf can
# carry several dozen sinks. A slow net keeps at most 12 sinks within 20 um
# of its driver. Its other sinks are cut in halves across their longer side
# until each group has at most 12 within a box of 40 um half-perimeter, and
# each group gets a BUFx12 at its centroid.
set slew_limit 45.0
set near [expr {round(20.0 * $dbu)}]
set group_size 12
set group_span [expr {round(40.0 * $dbu)}]

proc sink_groups {entries} {
    global group_size group_span
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] == 1 || ([llength $entries] <= $group_size && $width + $height <= $group_span)} {
        return [list $entries]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 $half-1]] [sink_groups [lrange $sorted $half end]]]
}

sta::worst_slack_cmd max
set slow_nets {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew_limit} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set slow_nets [$net getName] $net
    }
}
set split 0
set added 0
dict for {net_name net} $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set close {}
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $near} {
            lappend far [list $x $y $iterm]
        } else {
            lappend close [list $x $y $iterm]
        }
    }
    if {[llength $close] > $group_size} {
        lappend far {*}$close
    }
    if {![llength $far]} {
        continue
    }
    foreach group [sink_groups $far] {
        set x_sum 0
        set y_sum 0
        foreach entry $group {
            incr x_sum [lindex $entry 0]
            incr y_sum [lindex $entry 1]
        }
        set location [list [expr {double($x_sum) / [llength $group] / $dbu}] [expr {double($y_sum) / [llength $group] / $dbu}]]
        set loads [lmap entry $group {sta_pin [lindex $entry 2]}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -buffer_name clk_slew -location $location
        [[lindex [lindex $group 0] 2] getNet] setSigType CLOCK
        incr added
    }
    incr split
}
puts "Clock nets split for slew: $split of [dict size $slow_nets], with $added buffers"
detailed_placement -max_displacement {1000 300}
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
            # Through the timer's own edit commands, so that the parasitics
            # estimate sees the move (an odb edit here stops the next
            # estimate with EST-0104).
            set pin [sta_pin $input]
            disconnect_pin [$net getName] $pin
            connect_pin [[[$driver findITerm A] getNet] getName] $pin
            incr changed
        } elseif {$offset < -$trim_step} {
            # insert_buffer refuses to start while an earlier move of this
            # round waits for new parasitics (EST-0104).
            estimate_parasitics -placement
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
    detailed_placement -max_displacement {1000 300}
    estimate_parasitics -placement
}

# Leaf trim
# Within a branch, and across the small pclk tree, whole leaves still sit up
# to 35 ps off the mean. A leaf net whose port registers arrive more than
# 10 ps early, averaged over both corners, gets a BUFx2 in front of its
# driver. A leaf more than 12 ps late has its driver moved up to the input
# net of the buffer above it, unless that buffer heads a branch.
# A move up saves the measured delay from that buffer's input to the
# driver's input, and where the buffer drives a whole branch level this is
# 45 ps or more. A move in the last round left a west leaf 59 ps early. A
# leaf is therefore moved only when that delay is less than its lateness
# plus 8 ps, plus 12 ps for each round still to come, because a leaf left
# early gets one BUFx2 of about 12 ps in each later round.
proc leaf_offsets {clock_name nets} {
    global port_pins
    set corners {slow fast}
    set times {}
    set averages {}
    foreach corner $corners {
        set arrivals {}
        foreach pin [register_clock_pins [get_clocks $clock_name]] {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                dict set arrivals [get_full_name $pin] $time
            }
        }
        dict set times $corner $arrivals
        dict set averages $corner [mean [dict values $arrivals]]
    }
    set offsets {}
    foreach net $nets {
        set values {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [get_full_name [sta_pin $iterm]]
            if {![dict exists $port_pins $name] || ![dict exists $times slow $name]} {
                continue
            }
            foreach corner $corners {
                lappend values [expr {[dict get $times $corner $name] - [dict get $averages $corner]}]
            }
        }
        if {[llength $values]} {
            dict set offsets $net [mean $values]
        }
    }
    return $offsets
}

set leaf_sets [list clk [concat {*}[lmap {edge net_name} $branch_nets {tree_nets [$block findNet $net_name]}]] \
    pclk [tree_nets [[$block findBTerm pclk] getNet]]]
set leaf_rounds 5
for {set round 1} {$round <= $leaf_rounds} {incr round} {
    sta::worst_slack_cmd max
    set early {}
    set late {}
    set held 0
    foreach {clock_name nets} $leaf_sets {
        dict for {net offset} [leaf_offsets $clock_name $nets] {
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUFx* [[$driver getMaster] getName]]} {
                continue
            }
            if {$offset < -10.0} {
                lappend early $driver
            } elseif {$offset > 12.0} {
                set parent [[[$driver findITerm A] getNet] getFirstOutput]
                if {$parent eq "NULL" || ![string match BUFx* [[[$parent getInst] getMaster] getName]]
                    || [string match clk_port_* [[$parent getInst] getName]]} {
                    continue
                }
                set saved {}
                foreach corner {slow fast} {
                    set below [clock_arrival [sta_pin [$driver findITerm A]] $corner]
                    set above [clock_arrival [sta_pin [[$parent getInst] findITerm A]] $corner]
                    if {$below ne "" && $above ne ""} {
                        lappend saved [expr {$below - $above}]
                    }
                }
                if {[llength $saved] == 2 && [mean $saved] < $offset + 8.0 + 12.0 * ($leaf_rounds - $round)} {
                    lappend late [list $driver [[[$parent getInst] findITerm A] getNet]]
                } else {
                    incr held
                }
            }
        }
    }
    puts "Leaf trim round $round: [llength $early] early, [llength $late] late, $held late held where the move saves too much"
    if {![llength $early] && ![llength $late]} {
        break
    }
    foreach driver $early {
        set input [$driver findITerm A]
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$input getNet] getName] \
            -load_pins [list [sta_pin $input]] -buffer_name clk_leaf_trim \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        [$input getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    foreach entry $late {
        lassign $entry driver net
        set pin [sta_pin [$driver findITerm A]]
        disconnect_pin [[[$driver findITerm A] getNet] getName] $pin
        connect_pin [$net getName] $pin
    }
    detailed_placement -max_displacement {1000 300}
    estimate_parasitics -placement
    set leaf_sets [list clk [concat {*}[lmap {edge net_name} $branch_nets {tree_nets [$block findNet $net_name]}]] \
        pclk [tree_nets [[$block findBTerm pclk] getNet]]]
}

# Port-register outliers
# A register of a branch that still lies more than 15 ps off the mean, with
# arrivals averaged over both corners, moves to the leaf net of its own
# branch, within 25 um, whose registers arrive nearest the mean. A leaf takes
# registers only up to 16 sinks. Without that limit the best leaves took up to
# 114, and their slew made them the latest of the branch after routing.
sta::worst_slack_cmd max
set slow [sink_arrivals slow]
set fast [sink_arrivals fast]
set arrivals [dict map {name time} $slow {expr {($time + [dict get $fast $name]) / 2.0}}]
set average [mean [dict values $arrivals]]

# The restitch ends each chain on a port register near the mean, and chain
# 15 on a pclk one, so pclk arrivals are taken here too, before any move.
set pclk_arrivals {}
foreach pin [register_clock_pins [get_clocks pclk]] {
    set times [lmap corner {slow fast} {clock_arrival $pin $corner}]
    if {[lindex $times 0] ne "" && [lindex $times 1] ne ""} {
        dict set pclk_arrivals [get_full_name $pin] [mean $times]
    }
}

# Chain-end fitness
# A chain end gets 400 to 600 um of scan wire on its QN. That cost the reset
# register u_reset_ctrl.core_rst_q, which feeds the gate enables, 5 ps on its
# QN, so a port register is kept off the chain ends when its QN reaches a
# clock-gate enable or more than 64 register inputs (a synchronized reset or
# another broadcast), or has less than 50 ps of setup slack. The margin
# covers the 36 ps that the worst path lost from the tree stage to global
# route.
#
# A strip without fit branch registers would have to borrow one from another
# chain, and the chains would then differ by more than 2 flops. Registers off
# the branches that arrive within 15 ps of the mean at both corners may end a
# chain as well (near_ends), under the same rules.
set slow_average [mean [dict values $slow]]
set fast_average [mean [dict values $fast]]
set end_pins {}
foreach name [concat [dict keys $pclk_arrivals] [concat {*}[dict values $branch_members]]] {
    if {[dict exists $port_pins $name]} {
        dict set end_pins $name [lindex [dict get $port_pins $name] 1]
    }
}
set near_ends {}
foreach pin [register_clock_pins $clock] {
    set name [get_full_name $pin]
    if {[dict exists $port_pins $name] || ![dict exists $slow $name] || ![dict exists $fast $name]} {
        continue
    }
    set offset [expr {max(abs([dict get $slow $name] - $slow_average), abs([dict get $fast $name] - $fast_average))}]
    if {$offset <= 15.0} {
        dict set end_pins $name $pin
        dict set near_ends [[[sta::sta_to_db_pin $pin] getInst] getName] $offset
    }
}
set end_unfit {}
dict for {name clock_pin} $end_pins {
    set inst [[sta::sta_to_db_pin $clock_pin] getInst]
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set pin [sta_pin $output]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 50.0} {
        dict set end_unfit [$inst getName] slack
        continue
    }
    set ends [get_fanout -from $pin -flat -endpoints_only]
    if {[llength $ends] > 64} {
        dict set end_unfit [$inst getName] broadcast
        continue
    }
    foreach end $ends {
        if {![$end is_top_level_port] && [string match ICG* [[[[sta::sta_to_db_pin $end] getInst] getMaster] getName]]} {
            dict set end_unfit [$inst getName] gate_enable
            break
        }
    }
}
set unfit_counts {}
dict for {name reason} $end_unfit {
    dict incr unfit_counts $reason
}
puts "Registers kept off the chain ends: [dict size $end_unfit] ($unfit_counts), off-branch registers near the mean: [dict size $near_ends]"

set leaves {}
set leaf_sinks {}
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
            dict set leaf_sinks $net [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        }
    }
}
set moved {}
set reach [expr {round(25.0 * $dbu)}]
set leaf_limit 16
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
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || [dict get $leaf_sinks $net] >= $leaf_limit} {
                continue
            }
            set error [expr {abs($estimate - $average)}]
            if {![llength $best] || $error < [lindex $best 1]} {
                set best [list $net $error]
            }
        }
        if {[llength $best] && [lindex $best 1] + 5.0 < abs($offset) && [lindex $best 0] ne [$iterm getNet]} {
            dict incr leaf_sinks [$iterm getNet] -1
            $iterm disconnect
            $iterm connect [lindex $best 0]
            dict incr leaf_sinks [lindex $best 0]
            lappend moved $name
        }
    }
}
puts "Port registers moved to another leaf: [llength $moved]"

source $flow_dir/scan_restitch.tcl

# Design rules on the new chains
# The restitch takes out the placement's buffers on scan nets, so the new
# chain ends run unbuffered. The repair stage that follows repairs them in a
# session of its own: repair_design here, after the gate clones, stopped on a
# signal 11 in dbModITerm::getParent.
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
estimate_parasitics -placement
write_stage 4_1_cts

utl::teeFileBegin $build_dir/reports/4_1_cts.rpt
report_cts
report_design_area
utl::teeFileEnd
write_clock_report $build_dir/reports/4_1_cts_clock.rpt
