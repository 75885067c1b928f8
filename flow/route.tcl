# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt

set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# Signals and clocks route on M2 to M7 (set_routing_layers in load_stage).
# M8 and M9 carry only the power mesh.
# One pass only (-droute_end_iter counts from zero). The router's memory
# grows with every worker that it runs, whatever the instance count: 29.6 and
# 34.9 GB at 20% and 30% of the first pass with 139,928 instances, against
# 30.2 and 35.4 GB with 151,448. The first pass peaks at 46.0 GB, and the
# second is killed near 49 GB. The ECO stage goes on repairing the markers in
# a session of its own.
detailed_route \
    -droute_end_iter 0 \
    -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

# Antennas. ASAP7 has no rules, so this counts nothing unless the kit gains some.
set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt]

if {![design_is_routed]} {
    error "detailed route leaves unrouted nets"
}

# Markers left by the router do not stop the stage. The ECO stage reroutes
# their nets, and sign-off counts whatever remains.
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
