# Global placement and scan stitching, legalized, before any timing repair

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains follow the placed flops
source $flow_dir/scan_stitch.tcl

detailed_placement
check_placement -verbose

# Supplies of every placed cell
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/global_place_$net.rpt
}

# Constraints must cover every endpoint
estimate_parasitics -placement
require_clean_setup global_place

write_stage 3_1_global_place

utl::teeFileBegin $build_dir/reports/global_place.rpt
puts "Setup (slow)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
utl::teeFileEnd
