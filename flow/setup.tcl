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

source $platform_dir/liberty_suppressions.tcl

# Slow and fast corners. The SRAMs have one typical view, read into both.
# SLVT is read for setup repair only and is otherwise kept out of use.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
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

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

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
    set_dont_use $::dont_use_cells
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

    source $platform_dir/setRC.tcl
}

proc load_stage {name {mode func}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_constraints $mode
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Repair can leave a port's old net, still under the port's name, on the
# driver side of a new buffer. A Verilog writer then prints that name as the
# port bit, which ties the buffer's input to its own output, so such a net
# is renamed before every write.
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        set net [$block findNet $name]
        if {$net ne "NULL" && [$port getNet] ne $net} {
            $net rename [string map {\[ _ \] {}} $name]_source
            incr renamed
        }
    }
    if {$renamed} {
        puts "Nets renamed apart from ports: $renamed"
    }
}

proc write_stage {name} {
    global build_dir
    rename_port_named_nets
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

# Groups of {object x y} by recursive bisection across the wider side of
# their box, until no group holds more than limit
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect [lrange $sorted $half end] $limit]]
}

# Design rules
# scan_mode and scan_en are constant in the functional mode and the resizer
# passes over nets under case analysis, so they are freed while the rules are
# repaired. The sign-off reads the slew of the scan enable tree in both
# modes. The slew margin covers the routed wires, which read slower than the
# estimate.
proc repair_electrical {slew_margin} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin $slew_margin -cap_margin 10
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# Hold repair with delay cells
# An HB4xp67 delays about 30 ps at the fast corner for 1.4 times the area of
# a BUFx2, which delays 12 ps. With every buffer free, hold repair built
# chains of plain buffers. The tree stage of release 1.0 added 12,345 cells
# for hold, and over a thousand of them, on the AXI read data inputs, crowded
# the north corners, where global route overflowed once repair had added
# more. The buffers are therefore barred while hold is repaired, and the
# delay cells are freed (the platform bars them with every other xp cell).
proc repair_hold {margin} {
    set buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}]
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    set_dont_use $buffers
    repair_timing -hold -hold_margin $margin -verbose
    unset_dont_use $buffers
}

# Setup repair with SLVT
# Setup repair may swap cells on failing paths to SLVT, up to the share that
# the idle power allows (design plan, Threshold voltages). Above that share
# the SLVT cells with the most slack go back to LVT.
set slvt_share_limit 4.0

proc repair_setup {args} {
    # SLVT masters read into a loaded database stay unusable for the resizer,
    # so they must come with the floorplan.
    if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
        error "the database has no SLVT masters"
    }
    set slvt {}
    foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern [get_property $cell name]]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend slvt $cell
        }
    }
    # The resizer skips any size with over four times the leakage of the cell
    # it replaces (its default), and SLVT has six to ten times that of LVT.
    unset_dont_use $slvt
    set_opt_config -limit_sizing_leakage 12
    repair_timing -setup {*}$args
    set_opt_config -limit_sizing_leakage 4
    set_dont_use $slvt
    limit_slvt_share $::slvt_share_limit
}

proc limit_slvt_share {limit} {
    set block [ord::get_db_block]
    set cells 0
    set slvt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            lappend slvt $inst
        }
    }
    set allowed [expr {int($limit / 100.0 * $cells)}]
    set excess [expr {[llength $slvt] - $allowed}]
    if {$excess > 0} {
        set ranked {}
        foreach inst $slvt {
            set slack 1e9
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            lappend ranked [list $inst $slack]
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
            set inst [lindex $entry 0]
            regsub {_SL$} [[$inst getMaster] getName] _L lvt
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$lvt] 0]
        }
    }
    set kept [expr {min([llength $slvt], $allowed)}]
    puts [format "SLVT cells: %d of %d (%.2f%%, limit %.1f%%), %d returned to LVT" \
        $kept $cells [expr {100.0 * $kept / $cells}] $limit [expr {max($excess, 0)}]]
}
