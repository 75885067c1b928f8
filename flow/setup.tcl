# Session setup shared by the Tcl stages

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set design pontoise_asp
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $project_dir/build/$design
}
file mkdir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

# Slow and fast corners. The SRAMs have one typical view, read into both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# Routing layers and wire parasitics
set min_routing_layer M2
set max_routing_layer M7

proc read_constraints {{mode func}} {
    global project_dir platform_dir

    # A constraint that names nothing is an error, not a warning.
    utl::teeStringBegin
    read_sdc $project_dir/constraints/$mode.sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $messages]
    if {$unmatched} {
        error "$mode.sdc: $unmatched constraint(s) match nothing"
    }

    # Cells kept out of repair. Scan flops and clock gates come from our own
    # scripts only, and DFFHQx4 has no scan twin.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

    source $platform_dir/setRC.tcl
}

proc load_stage {name {mode func}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_constraints $mode
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc require_clean_setup {stage} {
    global build_dir
    set report $build_dir/reports/${stage}_check_setup.rpt
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set file [open $report w]
    puts $file $text
    close $file
    if {[string trim $text] ne ""} {
        error "$stage: check_setup reports problems, see $report"
    }
}
