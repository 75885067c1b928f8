# Global route, with repair on its wires

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
source $flow_dir/port_clock_trim.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/grt_layers.tcl

# Overflowing edges in a congestion report, which the router writes only
# when some edge overflows
proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

source $flow_dir/legalize_edits.tcl

# Port buffers
# The scan restitch joins some scan ports straight to a chain end, and
# repair can leave an output on a net that also feeds logic. Each such port
# gets a buffer of its own at the core edge next to it.
proc port_buffer_location {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The ports keep their nets, and the cells move to a new net behind the
# buffer. With the ports moved to new nets by the timer's edit commands
# instead, pin access stopped with a signal 11 while it read the ports
# (TopLayerBTermHandler::processBTermsAboveTopLayer).
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || $name in {clk pclk}} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    # An input must meet only buffers, delay cells or inverters. An output
    # driven by a buffer or inverter is fine whatever else the net feeds, and
    # one driven by a register or tie as long as the net feeds no logic (a
    # chain's next scan input aside).
    set driver [$net getFirstOutput]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[$port getIoType] eq "INPUT"} {
        set cells $iterms
    } elseif {[string match BUF* $driver_master] || [string match INV* $driver_master]} {
        set cells {}
    } elseif {[llength [lmap pattern {DFF* SDF* TIE*} {expr {[string match $pattern $driver_master] ? 1 : [continue]}}]]} {
        set cells [lmap iterm $iterms {expr {$iterm eq $driver || [[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}}]
    } else {
        set cells [list $driver]
    }
    set logic 0
    foreach iterm $cells {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            incr logic
        }
    }
    if {!$logic} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[llength $port_buffers]]
    set inner [odb::dbNet_create $block port_buffer_[llength $port_buffers]_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    lassign [port_buffer_location $port] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $name
}
puts "Ports buffered: [llength $port_buffers] ([join $port_buffers {, }])"
global_connect
detailed_placement -max_displacement {1000 300}

# Global route
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing

proc stage_figures {} {
    return [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
        [port_offset_worst [port_clock_offsets clk]] [sta::max_slew_violation_count]]
}
set figures [list [list grt [stage_figures]]]
clock_slew_census grt 45.0

# Port-register clock trim
# The tree stage trims on estimated wires. On global-route wires the port
# registers spread again (97.8 ps on the release layout, against 44.0 ps
# estimated), so the leaves are trimmed once more here, in two rounds, since
# a moved register's new net is routed only after its round.
foreach round {1 2} {
    file delete -force $build_dir/reports/5_1_grt_trim_congestion.rpt
    global_route -start_incremental
    set snapshot [placement_snapshot]
    trim_port_clocks clk 35.0 $build_dir/reports/5_1_grt_port_trim_$round.rpt
    legalize_edits $snapshot
    # Overflow left here is counted after the last incremental route below.
    global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 \
        -congestion_report_file $build_dir/reports/5_1_grt_trim_congestion.rpt -allow_congestion
    puts "Overflowing edges after the trim's incremental route: [overflow_count $build_dir/reports/5_1_grt_trim_congestion.rpt]"
    # The trim's edits leave the estimate inconsistent (EST-0104 at the next
    # repair) until it is made again from placement first.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    lappend figures [list trim$round [stage_figures]]
    clock_slew_census trim$round 45.0
    puts [format "After trim round %d: setup %.1f ps (slow), hold %.1f ps (fast), port registers up to %.1f ps, %d slew violations" \
        $round {*}[lindex $figures end 1]]
}

# Clock buffer input slew
# The buffers sized up here are legalized and routed round by round, before
# the repairs' cells fill the gaps near them: left to the last legalization,
# with the cells around them locked, they overlapped taps and registers.
# Parasitics from global routing cannot be estimated while an incremental
# route is open (EST-0005), so each round closes its own.
# On the release layout, eight north leaves that an earlier trim had sized
# up read up to 388 ps of input slew at the slow corner on one net. A clock
# buffer whose input slew is over 100 ps has its driver taken one size up,
# in up to three rounds.
set clock_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $clock_sizes [[$inst getMaster] getName]] < 0} {
            continue
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [get_property [sta_pin $input] slew_max] <= 100.0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set resized 0
    global_route -start_incremental
    set snapshot [placement_snapshot]
    dict for {name driver} $drivers {
        set index [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $clock_sizes] - 1} {
            replace_cell [get_cells -of_objects [sta_pin [$driver findITerm A]]] \
                [lindex [get_lib_cells */[lindex $clock_sizes $index+1]] 0]
            incr resized
        }
    }
    puts "Clock slew round $round: [dict size $drivers] drivers of slow clock buffer inputs, $resized sized up"
    legalize_edits $snapshot
    global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {!$resized} {
        break
    }
}
lappend figures [list trim [stage_figures]]
clock_slew_census trim 45.0

# Design rules, setup and hold
# The clock tree stage repairs on estimated wires, and on the release layout
# global route then read setup 190 ps and hold 75 ps worse, most of it in
# clock arrivals. The same repairs run here on the route's wires with small
# margins, and the route is then brought up to date incrementally: only the
# nets of new, resized or moved cells are routed again, so the clock routes
# that the repairs were timed on stay.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
global_route -start_incremental
set snapshot [placement_snapshot]
repair_electrical 25
repair_setup -setup_margin 10 -repair_tns 100 -max_passes 1 -skip_buffer_removal -verbose
lappend figures [list setup [stage_figures]]
clock_slew_census setup 45.0
repair_hold 10
lappend figures [list hold [stage_figures]]
clock_slew_census hold 45.0
legalize_edits $snapshot
check_placement -verbose
global_connect

# Congestion is allowed here only so that the map is written, and the stage
# stops below on any overflow.
file delete -force {*}[glob -nocomplain $build_dir/reports/5_1_grt_congestion*.rpt]
global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
    -allow_congestion
estimate_parasitics -placement
estimate_parasitics -global_routing
lappend figures [list incr [stage_figures]]
clock_slew_census incr 45.0

# Repair after the incremental route
# The incremental route gives the repairs' cells new wires, and on the layout
# of commit 91e4892 it left setup at -60.2 ps, on an output whose NAND2 now
# drove a longer wire, and hold at -6.7 ps. Up to two more rounds repair on
# those wires and route their own changes again.
for {set round 1} {$round <= 2} {incr round} {
    if {[worst_slack -max -scene slow] >= 0.0 && [worst_slack -min -scene fast] >= 0.0
            && [sta::max_slew_violation_count] == 0} {
        break
    }
    global_route -start_incremental
    set snapshot [placement_snapshot]
    repair_electrical 25
    repair_setup -setup_margin 10 -repair_tns 100 -max_passes 1 -skip_buffer_removal
    repair_hold 10
    legalize_edits $snapshot
    global_connect
    file delete -force {*}[glob -nocomplain $build_dir/reports/5_1_grt_congestion*.rpt]
    global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 \
        -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
        -allow_congestion
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    lappend figures [list incr$round [stage_figures]]
    clock_slew_census incr$round 45.0
}

set overflow [overflow_count $build_dir/reports/5_1_grt_congestion.rpt]
if {$overflow} {
    write_db $build_dir/5_1_grt_congested.odb
    error "global route leaves $overflow overflowing edges, see reports/5_1_grt_congestion.rpt and 5_1_grt_congested.odb"
}

# The detailed router reads its guides from the database: every net with
# two terminals or more must have them after the incremental route.
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route guides, such as [lrange $unguided 0 4]"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# this finds nothing. It stays so that a rule added to the kit stops the flow.
set antenna_violations [check_antennas -report_file $build_dir/reports/5_1_grt_antennas.rpt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations, see reports/5_1_grt_antennas.rpt"
}

write_stage 5_1_grt

# Reports
utl::teeFileBegin $build_dir/reports/grt.rpt
foreach entry $figures {
    lassign $entry step values
    puts [format "After %-6s setup %7.1f ps (slow), hold %7.1f ps (fast), port registers up to %5.1f ps, %d slew violations" \
        $step {*}$values]
}
report_stage_timing
utl::teeFileEnd
write_clock_report $build_dir/reports/5_1_grt_clock.rpt
