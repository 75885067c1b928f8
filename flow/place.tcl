# Timing repair after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_en tree
source $flow_dir/scan_enable_tree.tcl

# Input port buffers
# buffer_ports passes over inputs under case analysis. scan_en has its own
# from the tree, and scan_mode gets one here.
buffer_ports -inputs
set scan_mode_box [[$block findBTerm scan_mode] getBBox]
set scan_mode_x [expr {([$scan_mode_box xMin] + [$scan_mode_box xMax]) / 2.0 / $dbu}]
set scan_mode_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -buffer_name scan_mode_port \
    -location [list $scan_mode_x $scan_mode_y]

# Repair at the slow corner with placement parasitics. Setup repair takes the
# worst corner, which is the slow one. Hold is left for after the clock tree.
# Nets repaired to the limit on the placement estimate read a median 20%
# slower once routed and extracted (259 nets of the release run), so the
# limit is taken 20% lower here.
estimate_parasitics -placement
repair_electrical 20
detailed_placement
estimate_parasitics -placement
repair_setup -setup_margin 0
detailed_placement

source $flow_dir/gate_clones.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new buffers
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/place_$net.rpt
}

# Constraints must cover every endpoint
estimate_parasitics -placement
require_clean_setup place

write_stage 3_place

# Reports
# Clocks are still ideal. Setup binds at the slow corner and hold at the fast
# one, so the worst figures over both scenes are theirs.
utl::teeFileBegin $build_dir/reports/place.rpt
puts "Setup (slow)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "Hold (fast)"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end -max_count 20
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 1
utl::teeFileEnd
