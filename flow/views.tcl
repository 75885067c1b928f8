# Hand-off views of the final database, one session for each corner or mode

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set design pontoise_asp
set build_dir [file normalize $::env(BUILD_DIR)]
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir $build_dir/reports

if {$view in {slow typical fast}} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set lib_dir $platform_dir/lib/NLDM
    source $platform_dir/liberty_suppressions.tcl

    # One corner per session. With several loaded, the fast model takes the
    # slow clock-to-output, which hides hold misses at the top. flow/setup.tcl
    # loads slow and fast, so the libraries are read here.
    set process [dict get {slow SS typical TT fast FF} $view]
    define_corners $view
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_db $build_dir/6_final.odb

    # The parasitics come before the SDC, because the port budgets count from
    # the mean clock arrival that they give.
    read_spef $build_dir/6_final.spef

    # write_timing_model counts the clock port's driving cell into every arc
    # (about 25 ps), so the model is written from the SDC without drivers.
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $project_dir/constraints/func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    # Reference registers of the port budgets, as the SDC chose them
    foreach clock {clk pclk} {
        set reference($clock) [lindex [at_mean_arrival $clock] end]
    }

    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib

    # Port slack for the read-back of the model
    # The model leaves out port delays, loads and derates while it is made.
    # Slack is reported here without the derates, so that the model, timed
    # against the same budgets, gives the same figures.
    unset_timing_derate
    set report [open $build_dir/reports/views_${view}_ports.rpt w]
    foreach clock {clk pclk} {
        set pin $reference($clock)
        puts $report [format "reference %s %.3f %.3f %s" $clock [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    foreach prefix {ing ras axi apb scan} {
        set inputs [get_ports -quiet -filter "direction == input" ${prefix}_*]
        set outputs [get_ports -quiet -filter "direction == output" ${prefix}_*]
        foreach clock {clk pclk} {
            foreach {kind ports delay} [list input_setup $inputs max input_hold $inputs min output_setup $outputs max] {
                if {[string match input* $kind]} {
                    set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $delay -sort_by_slack]
                } else {
                    set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $delay -sort_by_slack]
                }
                set slack none
                if {[llength $paths]} {
                    set slack [format %.3f [get_property [lindex $paths 0] slack]]
                }
                puts $report "slack $prefix $clock $kind $slack"
            }
        }
    }
    close $report
    exit
}

# SDC of one mode per session, since the SDC's reference pins can be set only
# once in a session. flow/setup.tcl takes the release build's thread count,
# and the views keep the count given on the command line.
set threads [thread_count]
source $flow_dir/setup.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
read_constraints $view
write_sdc -no_timestamp -digits 3 $views_dir/${design}_$view.sdc

# Abstract
if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
