# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt

set block [ord::get_db_block]
# Guides from the database
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
        break
    }
}
if {!$guided} {
    error "5_1_grt.odb holds no global routes"
}

# Leaf clock nets
# The global routes are read back from the guides, so that the leaves that
# wind around can be routed again before the detailed route follows them.
source $flow_dir/grt_layers.tcl
source $project_dir/scripts/clock_report.tcl
source $flow_dir/leaf_reroute.tcl
set_wire_rc -clock -layer M5
if {![grt::have_routes]} {
    error "the global routes could not be read back from 5_1_grt.odb"
}
estimate_parasitics -placement
estimate_parasitics -global_routing
set leaf_figures [list [format "Before: setup %.1f ps (slow), hold %.1f ps (fast)" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast]]]
set leaves_over [detoured_leaves [leaf_clock_nets]]
report_leaves "over the slew bound or detoured" $leaves_over
if {[dict size $leaves_over]} {
    reroute_leaves $leaves_over
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
set leaves_left [detoured_leaves [leaf_clock_nets]]
report_leaves "left after the reroute" $leaves_left
lappend leaf_figures [format "After:  setup %.1f ps (slow), hold %.1f ps (fast), %d leaf nets routed again, %d left over the bounds" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [dict size $leaves_over] [dict size $leaves_left]]

# Signals and clocks route on M2 to M7 (set_routing_layers in load_stage).
# M8 and M9 carry only the power mesh.
# The router runs its own iteration schedule until no marker is left or the
# schedule ends, with the allocator that the Makefile preloads.
detailed_route \
    -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas. ASAP7 has no rules, so this counts nothing unless the kit gains some.
set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt]

if {![design_is_routed]} {
    error "detailed route leaves unrouted nets"
}

# Markers left by the router do not stop the stage; sign-off counts whatever
# remains, and the report names the figure.
set markers [drt::detailed_route_num_drvs]
puts "Router markers left: $markers"
if {$antenna_violations} {
    puts "Antenna violations left: $antenna_violations"
}

write_stage 5_2_route

utl::teeFileBegin $build_dir/reports/route.rpt
puts [join $leaf_figures "\n"]
puts "Router markers: $markers"
puts "Antenna violations: $antenna_violations"
report_design_area
utl::teeFileEnd
