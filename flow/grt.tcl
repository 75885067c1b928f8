# Global route and antenna check

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage 4_2_repair
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

source $flow_dir/grt_layers.tcl

# Nothing is repaired in this stage. The repair stage before it repairs on
# a trial global route of its own, and this route starts afresh from the
# repaired placement, because an incremental route after the repairs sat in
# congestion passes for over 20 minutes (GRT-0273 on clock nets).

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
