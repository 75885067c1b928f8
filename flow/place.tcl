# Timing repair after global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_global_place

# Repair at the slow corner with placement parasitics. Setup repair takes the
# worst corner, which is the slow one. Hold is left for after the clock tree.
estimate_parasitics -placement

# The resizer leaves nets under case analysis alone, so scan_en is freed while
# the design rules are repaired, to give it a buffer tree to every SE pin.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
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
