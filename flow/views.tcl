# Hand-off views: Liberty at one corner, or the abstract LEF, netlist and SDC
# of one mode. VIEW names the session's job: slow, fast, func or shift.

set flow_dir [file dirname [file normalize [info script]]]
set view $::env(VIEW)
set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir

# A timing model is written in a session that has only its own corner
# loaded. With both loaded, the fast model takes the slow clock-to-output,
# which hides hold misses at the top. flow/setup.tcl loads both, so the
# Liberty sessions read their libraries here, the same files for one corner.
if {$view in {slow fast}} {
    set design pontoise_asp
    set build_dir [file normalize $::env(BUILD_DIR)]
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set lib_dir $platform_dir/lib/NLDM
    set project_dir [file dirname $flow_dir]
    set_thread_count 8
    source $platform_dir/liberty_suppressions.tcl

    set process [dict get {slow SS fast FF} $view]
    define_corners $view
    foreach vt {LVT RVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_db $build_dir/6_final.odb

    # write_timing_model counts the clock port's driving cell into every arc
    # (about 25 ps), so the model is written from the SDC without drivers.
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $project_dir/constraints/func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    read_spef $build_dir/6_final.spef

    # The source latency is part of the model
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
    exit
}

# Abstract, netlist and SDC, in a session of their own for each mode, since
# the SDC's reference pins can be set only once in a session
source $flow_dir/setup.tcl
set ::clock_tree_built 1
load_stage 6_final $view
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
write_sdc -no_timestamp -digits 3 $views_dir/${design}_$view.sdc
if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    file copy -force $build_dir/6_final.v $views_dir/$design.v
    file copy -force $build_dir/6_final.spef $views_dir/$design.spef
    file copy -force $build_dir/6_final.gds $views_dir/$design.gds
}
