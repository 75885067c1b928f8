# Global route and antenna check

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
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

# Nothing is repaired in this stage. Slew repair before the route left 573
# overflows after 50 extra passes, where the tree's database routes clean,
# and a second global route after any repair sat in FastRoute's maze stage
# (over 50 minutes incremental, and a full one was stopped after 7). Hold
# and design rules are repaired in the ECO stage on extracted parasitics.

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
write_stage 5_1_grt

# Reports
utl::teeFileBegin $build_dir/reports/grt.rpt
report_stage_timing
utl::teeFileEnd
write_clock_report $build_dir/reports/5_1_grt_clock.rpt
