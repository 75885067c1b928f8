# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt

set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# Signals and clocks route on M2 to M7. M8 and M9 carry only the power mesh.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -output_maze $build_dir/reports/5_2_route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

# Antennas, harmless on ASAP7, which has no rules
set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt]
for {set round 1} {$antenna_violations && $round <= 3} {incr round} {
    repair_antennas -iterations 3
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $build_dir/reports/5_2_route_drc.rpt \
        -verbose 1
    set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt]
}

if {![design_is_routed]} {
    error "detailed route leaves unrouted nets"
}

# Markers left by the router. They do not stop the stage: the ECO stage
# takes the last ones, and the final stage refuses any that remain.
set markers [drt::detailed_route_num_drvs]
puts "Router markers left: $markers"
if {$antenna_violations} {
    puts "Antenna violations left: $antenna_violations"
}

write_stage 5_2_route

utl::teeFileBegin $build_dir/reports/route.rpt
puts "Router markers: $markers"
puts "Antenna violations: $antenna_violations"
report_design_area
utl::teeFileEnd
