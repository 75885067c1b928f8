# Hold repair on the routed block
#
# The detailed route and its extraction read hold a few ps worse than the
# global route's estimate on which the earlier stages repaired it, mostly
# on the SRAM write-data and address inputs, which need 50 ps of hold. This
# stage reads the extraction of the routed database, puts delay cells in
# front of every endpoint that misses hold at the fast corner, legalizes
# only the new cells, routes their nets globally and in detail on top of
# the kept wires, and extracts again, in up to two rounds. Every other cell
# keeps its place and every other net its wires. With no hold miss on the
# extraction the database passes through unchanged.

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
source $flow_dir/legalize_edits.tcl
source $flow_dir/path_slack.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
source $flow_dir/grt_layers.tcl

set block [ord::get_db_block]
set hold_margin 4.0
set rounds 2

# Extraction of a database in a session of its own (eco_extract.tcl), read
# at both corners over a placement estimate, so that no net is left without
# parasitics.
proc read_extraction {db spef} {
    file delete -force $spef
    exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init $::flow_dir/eco_extract.tcl \
        >& $::build_dir/logs/[file rootname [file tail $spef]]_extract.log
    if {![file exists $spef]} {
        error "the extraction of $db wrote no SPEF, see logs/[file rootname [file tail $spef]]_extract.log"
    }
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Failing endpoints
proc failing_ends {delay scene} {
    return [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
}

proc timing_line {tag} {
    set ends [failing_ends min fast]
    set total [tcl::mathop::+ 0.0 {*}[lmap end $ends {get_property $end slack}]]
    return [format "%-12s setup %7.1f ps (slow), hold %7.1f ps (fast), %d hold endpoints, %.1f ps in all" \
        $tag [wns max slow] [wns min fast] [llength $ends] $total]
}

# The nets of every cell that is new, resized or moved since a snapshot of
# masters and locations
proc location_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

proc changed_nets {snapshot} {
    set nets [dict create]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]
                && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [list $cells [dict values $nets]]
}

read_extraction $build_dir/5_3_eco.odb $build_dir/reports/5_4_hold_0.spef
set lines [list [timing_line before]]
puts [lindex $lines end]
set setup_before [wns max slow]
set hold_before [wns min fast]
set cells_added 0
set markers 0

for {set round 1} {$round <= $rounds} {incr round} {
    set misses [llength [failing_ends min fast]]
    if {!$misses} {
        break
    }
    puts "Round $round: $misses hold endpoints at the fast corner"

    # The global router takes its grid and the kept routes from the guides,
    # so that the new nets are routed around the existing ones.
    if {![grt::have_routes]} {
        error "5_3_eco.odb holds no global routes"
    }
    global_route -start_incremental
    set snapshot [location_snapshot]
    set masters [placement_snapshot]
    set count_before [llength [$block getInsts]]
    repair_hold $hold_margin
    set added [expr {[llength [$block getInsts]] - $count_before}]
    incr cells_added $added
    legalize_edits $masters
    global_connect
    lassign [changed_nets $snapshot] changed nets
    global_route -end_incremental -critical_nets_percentage 0 -congestion_iterations 50 -allow_congestion
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "Round $round: $added delay cells, $changed cells new or changed, wires taken out of $destroyed of [llength $nets] nets"

    detailed_route \
        -output_drc $build_dir/reports/5_4_hold_drc_$round.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    if {![design_is_routed]} {
        error "the hold ECO's detailed route leaves unrouted nets"
    }
    set markers [drt::detailed_route_num_drvs]
    puts "Round $round: router markers left: $markers"

    write_db $build_dir/5_4_hold_round.odb
    read_extraction $build_dir/5_4_hold_round.odb $build_dir/reports/5_4_hold_$round.spef
    lappend lines [timing_line "round $round"]
    puts [lindex $lines end]
}
file delete -force $build_dir/5_4_hold_round.odb

set antenna_violations [check_antennas -report_file $build_dir/reports/5_4_hold_antennas.rpt]
write_stage 5_4_hold

utl::teeFileBegin $build_dir/reports/hold_eco.rpt
foreach line $lines {
    puts $line
}
puts "Delay cells added: $cells_added"
puts "Router markers: $markers"
puts "Antenna violations: $antenna_violations"
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -digits 1
utl::teeFileEnd
write_clock_report $build_dir/reports/5_4_hold_clock.rpt
