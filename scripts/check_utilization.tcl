# Utilization at the outline: the synthesized netlist, with every flop at its
# scan twin's area, plus taps and macros, over the floorplan's core, against 54%

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set passed 0
set failed 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Self-test. The committed near-miss case runs in a child session and must fail.
if {[setting UTILIZATION_SELF_TEST 1] ne "0"} {
    set case $project_dir/tests/cases/utilization/near_miss
    set status 0
    set child_env [list env UTILIZATION_SELF_TEST=0 UTILIZATION_DB=$case.def UTILIZATION_NETLIST=$case.v \
        UTILIZATION_TOP=utilization_near_miss \
        UTILIZATION_TARGET=[setting UTILIZATION_TARGET 54] UTILIZATION_TOLERANCE=[setting UTILIZATION_TOLERANCE 1]]
    if {[catch {exec {*}$child_env openroad -exit -no_init [info script] 2>@1} output options]} {
        set code [lindex [dict get $options -errorcode] 0]
        if {$code eq "CHILDSTATUS"} {
            set status [lindex [dict get $options -errorcode] 2]
        } else {
            set status -1
        }
    }
    foreach line [split [string trim $output] "\n"] {
        if {[regexp {^(Outline|Netlist|  |FIGURE|FAIL|PASS|\d+ passed)} $line]} {
            puts "  self-test: $line"
        }
    }
    if {$status == 1 && [regexp -line {^0 passed, 1 failed$} $output]} {
        puts "PASS self-test: the near_miss case is refused"
        incr passed
    } else {
        puts "FAIL self-test: the near_miss case gave exit status $status, expected 1 with one failure"
        incr failed
    }
}

# Inputs
# The content is the synthesized netlist, because the floorplan stage removes
# the synthesis buffers once it has sized the outline. The outline and taps
# come from the floorplan database, or from a DEF's rows in the self-test.
set db_file [setting UTILIZATION_DB $project_dir/build/pontoise_asp/2_floorplan.odb]
set netlist_file [setting UTILIZATION_NETLIST $project_dir/build/pontoise_asp/1_synth.v]
set target [setting UTILIZATION_TARGET 54.0]
set tolerance [setting UTILIZATION_TOLERANCE 1.0]
foreach file [list $db_file $netlist_file] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        incr failed
        finish
    }
}

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef} {
    read_lef $platform_dir/lef/$lef
}
set loaded [catch {
    read_verilog $netlist_file
    link_design [setting UTILIZATION_TOP pontoise_asp]
} message]
if {$loaded || [ord::get_db_block] eq "NULL"} {
    puts "FAIL: $netlist_file does not link: $message"
    incr failed
    finish
}

# Netlist content
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_area [master_area [$db findMaster SDFHx1_ASAP7_75t_L]]
array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {cells 0 flops 0 taps 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set area(macros) [expr {$area(macros) + [master_area $master]}]
        incr count(macros)
    } elseif {[string match DFFHQN* [$master getName]]} {
        set area(cells) [expr {$area(cells) + $scan_area}]
        incr count(cells)
        incr count(flops)
    } else {
        set area(cells) [expr {$area(cells) + [master_area $master]}]
        incr count(cells)
    }
}

# Outline and taps
set loaded [catch {
    if {[file extension $db_file] eq ".def"} {
        read_def -floorplan_initialize $db_file
        set outline_block $block
    } else {
        set outline_db [odb::dbDatabase_create]
        odb::read_db $outline_db $db_file
        set outline_block [[$outline_db getChip] getBlock]
        foreach inst [$outline_block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_WELLTAP"} {
                set area(taps) [expr {$area(taps) + [master_area $master]}]
                incr count(taps)
            }
        }
    }
} message]
if {$loaded} {
    puts "FAIL: $db_file does not load: $message"
    incr failed
    finish
}
set core [$outline_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$core_area <= 0.0 || $count(cells) == 0} {
    puts [format "FAIL: %s has a core of %.1f um2 and %s %d cells" $db_file $core_area $netlist_file $count(cells)]
    incr failed
    finish
}

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
puts "Outline $db_file"
puts "Netlist $netlist_file"
puts [format "  core    %7.3f x %7.3f um  %10.1f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "  cells   %7d            %10.1f um2 (%d flops at %.4f um2)" $count(cells) $area(cells) $count(flops) $scan_area]
puts [format "  taps    %7d            %10.1f um2" $count(taps) $area(taps)]
puts [format "  macros  %7d            %10.1f um2" $count(macros) $area(macros)]
puts [format "FIGURE utilization_pct %.2f" $utilization]

if {abs($utilization - $target) > $tolerance} {
    puts [format "FAIL: utilization %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
    incr failed
} else {
    puts [format "PASS: utilization %.2f%% is within %.1f points of %.1f%%" $utilization $tolerance $target]
    incr passed
}
finish
