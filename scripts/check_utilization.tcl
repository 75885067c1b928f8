# Core utilization (cells, taps and macros over the core area) against the outline's 54%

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
    set case $project_dir/tests/cases/utilization/near_miss.def
    set status 0
    set child_env [list env UTILIZATION_SELF_TEST=0 UTILIZATION_DB=$case \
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
        if {[regexp {^(Database|  |FIGURE|FAIL|PASS|\d+ passed)} $line]} {
            puts "  self-test: $line"
        }
    }
    if {$status == 1 && [regexp -line {^0 passed, 1 failed$} $output]} {
        puts "PASS self-test: near_miss.def is refused"
        incr passed
    } else {
        puts "FAIL self-test: near_miss.def gave exit status $status, expected 1 with one failure"
        incr failed
    }
}

# Database
set db_file [setting UTILIZATION_DB $project_dir/build/pontoise_asp/2_floorplan.odb]
set target [setting UTILIZATION_TARGET 54.0]
set tolerance [setting UTILIZATION_TOLERANCE 1.0]
if {![file readable $db_file]} {
    puts "FAIL: cannot read $db_file"
    incr failed
    finish
}

set loaded [catch {
    if {[file extension $db_file] eq ".def"} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
        read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        read_lef $platform_dir/lef/fakeram_256x64.lef
        read_lef $platform_dir/lef/fakeram7_256x32.lef
        read_def $db_file
    } else {
        read_db $db_file
    }
} message]
if {$loaded || [ord::get_db_block] eq "NULL"} {
    puts "FAIL: $db_file does not load: $message"
    incr failed
    finish
}

# Areas by class. Fillers are space, not content, so they are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {cells 0 taps 0 macros 0 fillers 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "CORE_SPACER"} {
        incr count(fillers)
        continue
    }
    if {[$master isBlock]} {
        set class macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set class taps
    } else {
        set class cells
    }
    set area($class) [expr {$area($class) + $size}]
    incr count($class)
}

if {$core_area <= 0.0 || $count(cells) == 0} {
    puts [format "FAIL: %s has a core of %.1f um2 and %d cells" $db_file $core_area $count(cells)]
    incr failed
    finish
}

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
puts "Database $db_file"
puts [format "  core    %7.3f x %7.3f um  %10.1f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "  cells   %7d            %10.1f um2" $count(cells) $area(cells)]
puts [format "  taps    %7d            %10.1f um2" $count(taps) $area(taps)]
puts [format "  macros  %7d            %10.1f um2" $count(macros) $area(macros)]
puts [format "  fillers %7d            (not counted)" $count(fillers)]
puts [format "FIGURE utilization_pct %.2f" $utilization]

if {abs($utilization - $target) > $tolerance} {
    puts [format "FAIL: utilization %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
    incr failed
} else {
    puts [format "PASS: utilization %.2f%% is within %.1f points of %.1f%%" $utilization $tolerance $target]
    incr passed
}
finish
