# Global route and antenna check

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
source $flow_dir/port_clock_trim.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Layers
# Clocks stay on M4 to M7. The lower layers lose more of their capacity
# because the cell pins, the M1 and M2 rails and the macro pins on M4 all
# crowd them, and the crossbar's long runs belong on M5 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# Timing is repaired in this stage, on global-route wires, after the route
# below. The detailed router routes the whole block again whatever an ECO
# changes (runs/eco_setup_trim.rst), so repair after it costs a second full
# route: setup, hold and the port-register spread are therefore brought in
# here, with margins, and the ECO stage is left for what extraction still
# finds. An earlier flow left 573 overflows after slew repair here and sat
# in FastRoute's maze stage on a second global route; on the setup-family
# RTL the incremental routes after these repairs took minutes and left no
# overflow.

# Global route
# Congestion is allowed here only so that the map is written, and the stage
# stops below on any overflow.
file delete -force {*}[glob -nocomplain $build_dir/reports/5_1_grt_congestion*.rpt]
pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
    -allow_congestion \
    -verbose

proc overflow_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
set overflow [overflow_count $build_dir/reports/5_1_grt_congestion.rpt]
if {$overflow} {
    write_db $build_dir/5_1_grt_congested.odb
    error "global route leaves $overflow overflowing edges, see reports/5_1_grt_congestion.rpt and 5_1_grt_congested.odb"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# this finds nothing. It stays so that a rule added to the kit stops the flow.
set antenna_violations [check_antennas -report_file $build_dir/reports/5_1_grt_antennas.rpt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations, see reports/5_1_grt_antennas.rpt"
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

# Repair on global-route wires
# Each round trims the port-register clocks, repairs design rules, setup
# (10 ps margin, SLVT within its share, no buffer removal) and hold (10 ps
# margin), legalizes and routes the changed nets again.
proc stage_figures {} {
    return [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [port_offset_worst [port_clock_offsets clk]]]
}
# Every cell may move when the placer legalizes: with the unchanged cells
# locked, the first run of this stage put the 1,766 hold buffers and the
# larger leaf buffers far from their nets, and setup fell from -250.9 to
# -398.3 ps while the port spread stayed at 83.9 ps. Nothing is detail-routed
# yet, and the incremental route follows every net that the placer moves.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set figures [list [stage_figures]]
puts [format "Global route before repair: setup %.1f ps, hold %.1f ps, port registers up to %.1f ps" {*}[lindex $figures end]]
for {set round 1} {$round <= 2} {incr round} {
    lassign [lindex $figures end] setup hold port
    if {$setup >= 10.0 && $hold >= 5.0 && $port <= 40.0} {
        break
    }
    if {$port > 35.0} {
        global_route -start_incremental
        trim_port_clocks clk 35.0 $build_dir/reports/5_1_grt_port_trim_$round.rpt
        detailed_placement -max_displacement {1000 300}
        global_route -end_incremental -critical_nets_percentage 0
        # The trim's edits leave the estimate inconsistent (EST-0104 in the
        # next repair) until it is made again from placement first.
        estimate_parasitics -placement
        estimate_parasitics -global_routing
    }
    repair_electrical 10
    repair_setup -setup_margin 10 -repair_tns 100 -max_passes 1 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 10
    global_route -start_incremental
    detailed_placement -max_displacement {1000 300}
    file delete -force $build_dir/reports/5_1_grt_repair_congestion.rpt
    global_route -end_incremental -critical_nets_percentage 0 \
        -congestion_report_file $build_dir/reports/5_1_grt_repair_congestion.rpt
    if {[overflow_count $build_dir/reports/5_1_grt_repair_congestion.rpt]} {
        write_db $build_dir/5_1_grt_congested.odb
        error "global route after repair round $round overflows, see reports/5_1_grt_repair_congestion.rpt"
    }
    estimate_parasitics -global_routing
    lappend figures [stage_figures]
    puts [format "Global route after repair round %d: setup %.1f ps, hold %.1f ps, port registers up to %.1f ps" $round {*}[lindex $figures end]]
}
check_placement -verbose
global_connect
write_stage 5_1_grt

# Reports
utl::teeFileBegin $build_dir/reports/grt.rpt
set round 0
foreach entry $figures {
    puts [format "Repair round %d: setup %.1f ps (slow), hold %.1f ps (fast), port registers up to %.1f ps from the mean" $round {*}$entry]
    incr round
}
report_stage_timing
utl::teeFileEnd
write_clock_report $build_dir/reports/5_1_grt_clock.rpt
