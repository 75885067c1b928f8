# ECO on the routed database: last timing repairs and router markers

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage 5_2_route

set block [ord::get_db_block]

# Extracted parasitics
# ASAP7's extraction rules hold one corner, so both STA corners read the same
# SPEF. Each corner must read it on its own, or the fast corner keeps the
# estimate and hold reads a few ps off.
proc extract_and_read {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_and_read $build_dir/reports/5_3_eco_before.spef


# Markers that the router left, by net
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $file
    return [dict keys $nets]
}

set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]
set marked [marker_nets $build_dir/reports/5_2_route_drc.rpt]
puts [format "Before: setup %.1f ps (slow), hold %.1f ps (fast), %d nets with router markers" \
    $setup_before $hold_before [llength $marked]]

if {$setup_before >= 0 && $hold_before >= 0 && ![llength $marked]} {
    puts "Nothing to repair"
    write_stage 5_3_eco
    exit
}

# Repair
# Every placed cell is locked first, so that legalization moves only the
# new and resized cells and the routes of the rest stand.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin 5 -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master status
        if {$master eq [[$inst getMaster] getName]} {
            continue
        }
    }
    $inst setPlacementStatus PLACED
    lappend touched $inst
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 1] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
puts "ECO cells new or resized: [llength $touched]"

# Reroute
# The wires of every net on a new or resized cell, and of every net with a
# marker, are taken out and routed again from fresh guides.
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
global_route -start_incremental
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
puts "ECO nets to route: [dict size $nets]"

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -verbose 1
set antenna_violations [check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt]
for {set round 1} {$antenna_violations && $round <= 3} {incr round} {
    repair_antennas -iterations 3
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $build_dir/reports/5_3_eco_drc.rpt \
        -verbose 1
    set antenna_violations [check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt]
}
if {![design_is_routed]} {
    error "ECO route leaves unrouted nets"
}
set markers [drt::detailed_route_num_drvs]

write_stage 5_3_eco

# Figures after the ECO, on fresh extraction
extract_and_read $build_dir/reports/5_3_eco_after.spef
set setup_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min -scene fast]

utl::teeFileBegin $build_dir/reports/eco.rpt
puts [format "%-22s %10s %10s" "" before after]
puts [format "%-22s %10.1f %10.1f" "setup WNS slow (ps)" $setup_before $setup_after]
puts [format "%-22s %10.1f %10.1f" "hold WNS fast (ps)" $hold_before $hold_after]
puts [format "%-22s %10d %10d" "nets with markers" [llength $marked] [llength [marker_nets $build_dir/reports/5_3_eco_drc.rpt]]]
puts "ECO cells new or resized: [llength $touched], nets routed again: [dict size $nets]"
puts "Router markers: $markers, antenna violations: $antenna_violations"
foreach corner {slow fast} {
    puts [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
utl::teeFileEnd
