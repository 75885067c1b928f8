# Floorplan tables of a database, printed as reStructuredText

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(FLOORPLAN_DB)]} {
    set db_file $::env(FLOORPLAN_DB)
} elseif {[info exists ::env(BUILD_DIR)]} {
    set db_file $::env(BUILD_DIR)/6_final.odb
} else {
    set db_file $project_dir/build/pontoise_asp/6_final.odb
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Simple table: a list of column titles, then rows of the same length. A
# blank cell would read as a continued row, so it is an error.
proc rst_table {titles rows} {
    set widths [lmap title $titles {string length $title}]
    foreach row $rows {
        if {[llength $row] != [llength $titles] || "" in $row} {
            fail "table row with a blank or missing cell: $row"
        }
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule [string trimright [join [lmap width $widths title $titles {format "%-*s" $width $title}] " "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] " "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# A sentence or two, wrapped for the note
proc paragraph {text} {
    set lines {}
    set line {}
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

# A figure with thousands separators and the given decimals, as the notes
# write figures
proc group_digits {value {decimals 0}} {
    set text [format "%.*f" $decimals $value]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

proc print_table {titles rows} {
    puts [rst_table $titles $rows]
    puts ""
}

# Lines of a log or report of the build. A file older than the database is
# from an earlier build and is refused.
proc read_log {path} {
    global db_file
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    if {[file mtime $path] < [file mtime $db_file]} {
        fail "$path is older than $db_file, so it is not from this build"
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

# Hand-off notes
# With FLOORPLAN_NOTE set, the figures of the build are written into that
# note, each table between its two generated markers, and with
# INTEGRATION_NOTE set into the integration notes as well. Every input is
# read before the notes are written, and a note is written only once all of
# them have parsed.
set note_file [expr {[info exists ::env(FLOORPLAN_NOTE)] ? $::env(FLOORPLAN_NOTE) : ""}]
set integration_file [expr {[info exists ::env(INTEGRATION_NOTE)] ? $::env(INTEGRATION_NOTE) : ""}]
set note_blocks {run outline banks pins grid tree clock drain idle}
set integration_blocks {run scan power}
set generated [dict create]
set generated_integration [dict create]

# Lines of a note, after a check that each block has one pair of markers
proc note_lines {file blocks} {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
    set handle [open $file]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    foreach name $blocks {
        set begin [lsearch -all -exact $lines ".. generated $name: printed by make floorplan-note"]
        set end [lsearch -all -exact $lines ".. generated $name end"]
        if {[llength $begin] != 1 || [llength $end] != 1 || $end <= $begin} {
            fail "$file needs exactly one pair of generated markers for '$name'"
        }
    }
    return $lines
}

# Generated text into a note, through a copy so that a failed write leaves
# the note as it was
proc write_note {file lines blocks text} {
    foreach name $blocks {
        set begin [lsearch -exact $lines ".. generated $name: printed by make floorplan-note"]
        set end [lsearch -exact $lines ".. generated $name end"]
        set lines [lreplace $lines [expr {$begin + 1}] [expr {$end - 1}] "" {*}[split [dict get $text $name] "\n"] ""]
    }
    set handle [open $file.new w]
    puts $handle [join $lines "\n"]
    close $handle
    file rename -force $file.new $file
}

# A log of a stage before the final one, from the same build folder as the
# database. It is older than the database by nature, so only its presence is
# checked.
proc read_stage_log {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

if {$note_file eq "" && $integration_file ne ""} {
    fail "INTEGRATION_NOTE is written only together with FLOORPLAN_NOTE"
}
if {$note_file ne ""} {
    if {![info exists ::env(FLOORPLAN_RUN)] || [string trim $::env(FLOORPLAN_RUN)] eq ""} {
        fail "FLOORPLAN_RUN must name the run that made the build, such as 'release 1.2 run (commit 1234567)'"
    }
    if {![file isfile $db_file]} {
        fail "$db_file is missing"
    }
    set note_lines [note_lines $note_file $note_blocks]
    if {$integration_file ne ""} {
        set integration_lines [note_lines $integration_file $integration_blocks]
    }
    set build_dir [file dirname [file normalize $db_file]]
    set drain_dir [file join $project_dir [expr {[info exists ::env(DRAIN_WORK)] ? $::env(DRAIN_WORK) : "build/drain_latency"}]]
    set power_dir [file join $project_dir [expr {[info exists ::env(POWER_WORK)] ? $::env(POWER_WORK) : "build/idle_power"}]]

    set scan_dir [file join $project_dir [expr {[info exists ::env(SCAN_WORK)] ? $::env(SCAN_WORK) : "build/scan_shift"}]]
    set signoff_report [file join $project_dir [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "build/signoff/pontoise_asp/report.json"}]]
    set run_name [string trim $::env(FLOORPLAN_RUN)]

    # Run
    dict set generated run [paragraph "Every table between generated markers in this note was printed by\
        ``make floorplan-note`` from the build of the $run_name: from its final database, the logs of its\
        floorplan stage and of the utilization check, the final stage's clock report, the port reports of\
        the hand-off views and the logs of the drain latency and idle power checks."]
    dict set generated_integration run [paragraph "The scan and power tables between generated markers were\
        printed by ``make floorplan-note`` from the build of the $run_name: from the logs of its scan shift\
        and idle power checks and the report of its sign-off run. The clock arrival, the port-register\
        spread, the bank placement, the drain latency and the idle ratio of the same run are in the\
        Pontoise-ASP floorplan note."]

    # Outline: what the floorplan stage read, and the utilization check
    set report $build_dir/logs/2_1_floorplan.log
    set outline {}
    foreach line [read_stage_log $report] {
        if {[regexp {^  cells\s+([\d.]+) um2 \(synthesized\)$} $line -> value]} {
            dict set outline cells $value
        } elseif {[regexp {^  scan growth\s+([\d.]+) um2 \((\d+) flops} $line -> value flops]} {
            dict set outline scan $value
            dict set outline flops $flops
        } elseif {[regexp {^  macros\s+([\d.]+) um2$} $line -> value]} {
            dict set outline macros $value
        } elseif {[regexp {^  core .* um2 \(([\d.]+)% utilization\)$} $line -> value]} {
            dict set outline utilization $value
        }
    }
    foreach key {cells scan flops macros utilization} {
        if {![dict exists $outline $key]} {
            fail "$report gives no '$key' figure of the outline"
        }
    }
    set report $build_dir/logs/own_checks.log
    set check {}
    foreach line [read_log $report] {
        if {[regexp {^FIGURE utilization_pct ([\d.]+)$} $line -> value]} {
            dict set check value $value
        } elseif {[regexp {^(PASS|FAIL): utilization [\d.]+% is (?:more than|within) ([\d.]+) points (?:from|of) ([\d.]+)%$} \
                $line -> verdict tolerance target]} {
            dict set check verdict $verdict
            dict set check target "$target% +- $tolerance"
        }
    }
    if {[dict size $check] != 3} {
        fail "$report has no utilization figure or verdict, so the utilization check did not finish"
    }

    # Scan chains of the final netlist, from the scan shift check
    set report $scan_dir/design/run.log
    set chains {}
    set summary {}
    foreach line [read_log $report] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+\S+ \.\.\. \S+$} $line -> chain length inversions]} {
            dict set chains $chain $length
        } elseif {[regexp {^(\d+) passed, (\d+) failed$} $line -> passed failed]} {
            set summary [list $passed $failed]
        }
    }
    if {[dict size $chains] != 16 || $summary eq ""} {
        fail "$report gives [dict size $chains] of 16 chains or no summary line, so the scan shift check did not finish"
    }
    if {[lindex $summary 1] != 0} {
        set shifted "failed on [lindex $summary 1] of [expr {[lindex $summary 0] + [lindex $summary 1]}] checks"
    } else {
        set shifted "passed"
    }
    set lengths {}
    for {set chain 0} {$chain < 15} {incr chain} {
        dict lappend lengths [dict get $chains $chain] $chain
    }
    set common [lindex [lsort -integer -index 1 -decreasing [lmap {length list} $lengths {list $length [llength $list]}]] 0 0]
    set others {}
    dict for {length list} $lengths {
        if {$length != $common} {
            lappend others "[group_digits $length] on [join $list {, }]"
        }
    }
    set text [group_digits $common]
    if {[llength $others]} {
        append text " ([join $others {; }])"
    }
    set rows [list [list "0 to 14" ``clk`` $text] [list 15 ``pclk`` [group_digits [dict get $chains 15]]]]
    set text [rst_table {Chains Clock {Flops per chain}} $rows]
    append text "\n\n" [paragraph "The scan shift check $shifted on the final netlist."]
    dict set generated_integration scan $text

    # Clock arrival at the reference registers of the port budgets, early and
    # late without derates, from the sessions that write the timing models
    set rows {}
    foreach corner {slow typical fast} {
        set report $build_dir/reports/views_${corner}_ports.rpt
        set arrival {}
        foreach line [read_log $report] {
            if {[regexp {^reference (\w+) (-?[\d.]+) (-?[\d.]+) } $line -> clock early late]} {
                dict set arrival $clock [format "%.1f, %.1f" $early $late]
            }
        }
        foreach clock {clk pclk} {
            if {![dict exists $arrival $clock]} {
                fail "$report gives no reference arrival of $clock"
            }
        }
        lappend rows [list $corner [dict get $arrival clk] [dict get $arrival pclk]]
    }
    set text [rst_table {Corner ``clk`` ``pclk``} $rows]

    # Mean, skew and port-register spread over all registers, from the final
    # stage's clock report
    set report $build_dir/reports/6_final_clock.rpt
    set tree {}
    set clusters {}
    set clock_slew {}
    foreach line [read_log $report] {
        if {[regexp {^(clk|pclk)\s+(slow|fast)\s+\d+\s+(-?[\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+([\d.]+)\s+(\d+)\s+([\d.]+)$} \
                $line -> clock corner mean skew ports spread]} {
            if {$ports == 0} {
                fail "$report finds no port registers of $clock at the $corner corner"
            }
            dict set tree $clock $corner [list $mean $skew $spread]
        } elseif {[regexp {^clk\s+slow\s+([\d.]+) ps between cluster means:} $line -> spread]} {
            set clusters $spread
        } elseif {[regexp {^Largest register clock-pin slew: ([\d.]+) ps at (\S+)$} $line -> slew slew_pin]} {
            set clock_slew [list $slew $slew_pin]
        }
    }
    set rows {}
    foreach clock {clk pclk} {
        foreach corner {slow fast} {
            if {![dict exists $tree $clock $corner]} {
                fail "$report gives no propagated arrival of $clock at the $corner corner"
            }
            lappend rows [list ``$clock`` $corner {*}[dict get $tree $clock $corner]]
        }
    }
    if {$clusters eq ""} {
        fail "$report gives no bank cluster arrivals"
    }
    append text "\n\n" [rst_table {Clock Corner {Mean (ps)} {Skew (ps)} {Port registers from the mean (ps)}} $rows]
    append text "\n\n" [paragraph "The bank clusters S0 to S15 differ by $clusters ps in their mean arrival at the slow corner."]
    if {$clock_slew eq ""} {
        fail "$report gives no register clock-pin slew"
    }
    append text "\n\n" [paragraph "The largest register clock-pin slew in the same report, the worse of the\
        slow and fast corners, is [lindex $clock_slew 0] ps at ``[lindex $clock_slew 1]``. Sign-off judges\
        the clock-pin slew at TT against its own limit (sign-off report, clocks check)."]
    dict set generated clock $text

    # Drain latency: register stages on the final netlist, cycles in the RTL
    # The test takes the final netlist whenever there is one, but its log does
    # not name the netlist, so the log must be newer than the final netlist.
    set report $drain_dir/netlist.log
    if {![file isfile $build_dir/6_final.v] || [file isfile $report] && [file mtime $report] < [file mtime $build_dir/6_final.v]} {
        fail "$report is not from a run on $build_dir/6_final.v"
    }
    set stages {}
    set complete 0
    foreach line [read_log $report] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(pass|FAIL)} $line -> bank front back total]} {
            dict set stages $bank [list $front $back $total]
        } elseif {[regexp {^\d+ passed, \d+ failed$} $line]} {
            set complete 1
        }
    }
    if {!$complete} {
        fail "$report has no summary line, so the stage count did not finish"
    }
    set report $drain_dir/rtl_mixed.log
    set cycles {}
    set limit {}
    set complete 0
    foreach line [read_log $report] {
        if {[regexp {^case \S+: \d+ vectors, \d+ beats, limit (\d+) cycles$} $line -> limit]} {
            continue
        } elseif {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+[\d.]+\s+(pass|FAIL)} $line -> bank quad reads low high]} {
            dict set cycles $bank [list $quad $reads $low $high]
        } elseif {[regexp {^\d+ passed, \d+ failed$} $line]} {
            set complete 1
        }
    }
    if {!$complete || $limit eq ""} {
        fail "$report has no case line or no summary line, so the simulation did not finish"
    }
    set rows {}
    set over {}
    for {set bank 0} {$bank < 16} {incr bank} {
        if {![dict exists $stages $bank]} {
            fail "$drain_dir/netlist.log gives no stage count for bank $bank"
        }
        if {![dict exists $cycles $bank]} {
            fail "$report gives no cycles for bank $bank"
        }
        lassign [dict get $stages $bank] front back total
        lassign [dict get $cycles $bank] quad reads low high
        lappend rows [list S$bank $quad "$total ($front to the macro, $back after)" \
            [expr {$low == $high ? $low : "$low to $high"}] $reads]
        if {$total > $limit || $high > $limit} {
            lappend over S$bank
        }
    }
    set text [rst_table {Bank Quad {Stages, final netlist} {Cycles per read, RTL simulation} {Reads in the RTL simulation}} $rows]
    if {[llength $over]} {
        append text "\n\n" [paragraph "**Over the limit of $limit cycles:** [join $over {, }]."]
    } else {
        append text "\n\nEvery bank is within the limit of $limit cycles."
    }
    dict set generated drain $text

    # Idle power: standard-cell power of both windows at SS and TT (mW)
    set report $power_dir/design.log
    set power {}
    set ratio {}
    set parasitics {}
    set verdict {}
    set dropped {}
    foreach line [read_log $report] {
        if {[regexp {^FIGURE idle_power_ratio_pct ([\d.]+)$} $line -> value]} {
            dict set ratio SS $value
        } elseif {[regexp {^FIGURE idle_power_ratio_typical_pct ([\d.]+)$} $line -> value]} {
            dict set ratio TT $value
        } elseif {[regexp {^(sustain|idle) window: (\d+) SAIF entries with a path in their name left out$} $line -> window count]} {
            dict set dropped $window $count
        } elseif {[regexp {^(standard cells|Clock|Macro|Total)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$} $line -> group \
                slow_full slow_idle typical_full typical_idle]} {
            dict set power $group [list $slow_full $slow_idle $typical_full $typical_idle]
        } elseif {[regexp {^Parasitics: (.*)$} $line -> parasitics]} {
            continue
        } elseif {[regexp {^(PASS|FAIL): idle standard-cell power is [\d.]+% of full load at SS, (within|over) ([\d.]+)%$} \
                $line -> verdict - limit]} {
            continue
        }
    }

    # The check falls back to the placed database when there is no routed
    # one, so its parasitics must be the final SPEF of this build.
    if {[file normalize [file join $project_dir $parasitics]] ne [file normalize $build_dir/6_final.spef]} {
        fail "$report was not measured on $build_dir/6_final.spef (parasitics: '$parasitics')"
    }
    if {[dict size $ratio] != 2 || ![dict exists $power {standard cells}] || ![dict exists $power Clock] || $verdict eq ""} {
        fail "$report lacks the ratios, the power table or the verdict, so the check did not finish"
    }
    lassign [dict get $power {standard cells}] slow_full slow_idle typical_full typical_idle
    set limit [format %g $limit]
    set slow_ratio [format "%.2f%%, %s" [dict get $ratio SS] [expr {$verdict eq "PASS" ? "within the limit" : "**over the limit**"}]]
    set rows [list \
        [list SS $slow_ratio [format %.2f $slow_idle] [format %.2f $slow_full]] \
        [list TT [format "%.2f%%" [dict get $ratio TT]] [format %.2f $typical_idle] [format %.2f $typical_full]]]
    set text [rst_table [list Corner "Idle ratio (limit $limit% at SS)" {Idle window (mW)} {Sustained window (mW)}] $rows]
    append text "\n\n" [paragraph [format "The clock network is %.2f of the %.2f mW of idle standard-cell power at SS." \
        [lindex [dict get $power Clock] 1] $slow_idle]]
    if {[dict size $dropped] != 2} {
        fail "$report does not count the SAIF entries left out of both windows"
    }
    append text "\n\n" [paragraph "The check left out [dict get $dropped sustain] SAIF entries of the sustained\
        window and [dict get $dropped idle] of the idle window, whose net names carry the source file's path,\
        which OpenSTA's SAIF reader cannot read. The macros are left out of the ratio, so it does not rest\
        on their power estimates."]
    dict set generated idle $text

    # Power of one instance at TT for the integration notes: both windows
    # from the idle power check, the whole workload from the sign-off run
    foreach group {Macro Total} {
        if {![dict exists $power $group]} {
            fail "$power_dir/design.log has no $group row"
        }
    }
    lassign [dict get $power Total] - - typical_full typical_idle
    lassign [dict get $power Macro] - - macro_full macro_idle
    if {![file isfile $signoff_report] || [file mtime $signoff_report] < [file mtime $db_file]} {
        fail "$signoff_report is missing or older than $db_file"
    }
    package require json
    set handle [open $signoff_report]
    set report [json::json2dict [read $handle]]
    close $handle
    if {![dict exists $report figures power_mw]} {
        fail "$signoff_report has no power_mw figure, so the sign-off power check did not run"
    }
    set average [dict get $report figures power_mw]
    set rows [list \
        [list "Sustained window of the workload" [format "%.1f mW, %.1f mW of it macros" $typical_full $macro_full] \
            "idle power check"] \
        [list "Whole workload, average" [format "%.1f mW" $average] "sign-off power check"] \
        [list "Idle window" [format "%.1f mW, %.2f mW of it macros" $typical_idle $macro_idle] "idle power check"]]
    set text [rst_table {{Power at TT, one instance} Value Source} $rows]
    append text "\n\n" [paragraph [format "The macro figures are estimates. The four instances draw about %.0f mW\
        at TT in the sustained window and about %.0f mW when idle." [expr {4 * $typical_full}] [expr {4 * $typical_idle}]]]
    dict set generated_integration power $text
}

read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

puts "Database: [file normalize $db_file]\n"

# Outline
# Utilization of the final database: standard cells other than fill, taps
# included, and the macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set final_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$note_file ne ""} {
    set rows [list \
        [list Die [format "%.3f x %.3f um (%.3f:1)" [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]] \
        [list Core [format "%.3f x %.3f um at (%.3f, %.3f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]] \
        [list "Core area" "[group_digits $core_area 1] um2"] \
        [list "Utilization, floorplan stage" "[dict get $outline utilization]% (synthesized cells with scan growth, and macros)"] \
        [list "Utilization at the outline" [format "%.2f%%, target %s, %s (utilization check, with taps)" \
            [dict get $check value] [dict get $check target] [expr {[dict get $check verdict] eq "PASS" ? "within it" : "**outside it**"}]]] \
        [list "Utilization, final database" [format "%.1f%% (%s um2 of standard cells other than fill, and the macros)" \
            $final_utilization [group_digits $cell_area 1]]]]
    set text [paragraph [format "The floorplan stage read %s um2 of synthesized cells, %s um2 of scan growth\
        (%s flops) and %s um2 of macros." [group_digits [dict get $outline cells] 1] \
        [group_digits [dict get $outline scan] 1] [group_digits [dict get $outline flops]] [group_digits [dict get $outline macros] 1]]]
    append text "\n\n" [rst_table {Item Value} $rows]
    dict set generated outline $text
}
print_table {Item Value} [list \
    [list Die [format "%.3f x %.3f um (%.3f:1)" [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]] \
    [list Core [format "%.3f x %.3f um at (%.3f, %.3f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]] \
    [list "Core area" [format "%.1f um2" [expr {[um [$core dx]] * [um [$core dy]]}]]]]

# Macros
# A macro's pin edge follows from the pin shapes of its master and its
# orientation. The short names are those of the design plan (S0, L0).
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}

proc pin_side {inst} {
    set master [$inst getMaster]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMax] <= [$master getWidth] / 2} {
                    incr low
                } else {
                    incr high
                }
            }
        }
    }
    set west [expr {$low > $high}]
    if {[$inst getOrient] in {MY R180}} {
        set west [expr {!$west}]
    }
    return [expr {$west ? "west" : "east"}]
}

proc short_name {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_stage\.bank\[(\d+)\]} $name -> index]} {
        return S$index
    } elseif {[regexp {landing\[(\d+)\]} $name -> index]} {
        return L$index
    } elseif {[regexp {(offset|length)_table} $name -> kind]} {
        return $kind
    }
    return $name
}

# The macro across a pin edge, in the same row, and the channel between them
proc facing {inst side} {
    global macros
    set box [$inst getBBox]
    set best {}
    foreach other $macros {
        set near [$other getBBox]
        if {$other eq $inst || [$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
            continue
        }
        if {$side eq "east" && [$near xMin] >= [$box xMax]} {
            set gap [expr {[$near xMin] - [$box xMax]}]
        } elseif {$side eq "west" && [$near xMax] <= [$box xMin]} {
            set gap [expr {[$box xMin] - [$near xMax]}]
        } else {
            continue
        }
        if {![llength $best] || $gap < [lindex $best 1]} {
            set best [list $other $gap]
        }
    }
    return $best
}

set ordered {}
foreach inst $macros {
    set name [short_name $inst]
    set rank [dict get {S 0 L 100 o 200 l 201} [string index $name 0]]
    if {[regexp {\d+} $name index]} {
        incr rank $index
    }
    lappend ordered [list $rank $inst]
}
set banks {}
set others {}
foreach entry [lsort -integer -index 0 $ordered] {
    set inst [lindex $entry 1]
    set name [short_name $inst]
    set box [$inst getBBox]
    set side [pin_side $inst]
    set across [facing $inst $side]
    if {[llength $across]} {
        set channel [format "%s, %s|%s channel, %.3f um" $side \
            [expr {$side eq "east" ? $name : [short_name [lindex $across 0]]}] \
            [expr {$side eq "east" ? [short_name [lindex $across 0]] : $name}] [um [lindex $across 1]]]
    } else {
        set channel "$side, open"
    }
    set location [format "(%.3f, %.3f)" [um [$box xMin]] [um [$box yMin]]]
    set path [string map {\\ ""} [$inst getName]]
    if {[regexp {^S(\d+)$} $name -> index]} {
        lappend banks [list $path $name [expr {$index / 4}] $location [$inst getOrient] $channel]
    } else {
        lappend others [list $path $name $location [$inst getOrient] $channel]
    }
}
puts "Staging banks, lower-left corner in um:\n"
print_table {Instance Bank Quad Location Orientation {Pins face}} $banks
puts "Landing banks and tables, lower-left corner in um:\n"
print_table {Instance Macro Location Orientation {Pins face}} $others
if {$note_file ne ""} {
    if {[llength $banks] != 16 || [llength $others] != 6} {
        fail "$db_file holds [llength $banks] staging banks and [llength $others] other macros, not 16 and 6"
    }
    dict set generated banks "[rst_table {Instance Bank Quad Location Orientation {Pins face}} $banks]\n\n[rst_table {Instance Macro Location Orientation {Pins face}} $others]"
}

# Pins by edge
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set edge south
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            dict lappend edges $edge [list $along $layer [regsub {\\?\[.*$} [$bterm getName] ""]]
        }
    }
}
set rows {}
foreach edge {west east north south} {
    set pins [lsort -integer -index 0 [dict get $edges $edge]]
    set first [lindex $pins 0 0]
    set last [lindex $pins end 0]
    set steps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        dict incr steps [expr {[lindex $pins $index 0] - [lindex $pins $index-1 0]}]
    }
    set step [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    set groups [lsort -unique [lmap pin $pins {regsub {_.*$} [lindex $pin 2] ""}]]
    lappend rows [list $edge [llength $pins] [join [lsort -unique [lmap pin $pins {lindex $pin 1}]] ,] \
        [format "%.3f to %.3f" [um $first] [um $last]] [format "%.3f" [um $step]] [join $groups ", "]]
}
puts "Pins by edge, centre positions along the edge in um:\n"
print_table {Edge Pins Layer Span Pitch Groups} $rows
if {$note_file ne ""} {
    set note_rows {}
    foreach row $rows {
        lassign $row edge count layer span pitch groups
        set ports {}
        set others 0
        foreach group [split $groups ", "] {
            if {$group eq ""} {
                continue
            } elseif {$group in {ing ras axi apb scan}} {
                lappend ports ``${group}_*``
            } else {
                set others 1
            }
        }
        if {$others} {
            lappend ports "clocks and resets"
        }
        lappend note_rows [list [string totitle $edge] $count $layer $span $pitch [join $ports ", "]]
    }
    dict set generated pins [rst_table {Edge Pins Layer {Span (um)} {Pitch (um)} Ports} $note_rows]
}

# Power grid
# Straps by layer: width, pitch between straps of one net, and count per net
set straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            # Via landing pads are left out
            if {max([$box getDX], [$box getDY]) < 10 * min([$box getDX], [$box getDY])} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[$box getDX] >= [$box getDY]} {
                set width [$box getDY]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set direction horizontal
            } else {
                set width [$box getDX]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set direction vertical
            }
            dict set straps $layer direction $direction
            dict set straps $layer width $width 1
            dict set straps $layer $net_name $centre 1
        }
    }
}
set rows {}
foreach layer [lsort -dictionary [dict keys $straps]] {
    set entry [dict get $straps $layer]
    if {![dict exists $entry VDD] || ![dict exists $entry VSS]} {
        continue
    }
    set vdd [lsort -integer [dict keys [dict get $entry VDD]]]
    set vss [lsort -integer [dict keys [dict get $entry VSS]]]
    set pitch [expr {[llength $vdd] > 1 ? [lindex $vdd 1] - [lindex $vdd 0] : 0}]
    set widths [lsort -integer [dict keys [dict get $entry width]]]
    lappend rows [list $layer [dict get $entry direction] [join [lmap width $widths {format %.3f [um $width]}] ", "] \
        [format %.3f [um $pitch]] [format "%.3f / %.3f" [um [lindex $vdd 0]] [um [lindex $vss 0]]] \
        [llength $vdd] [llength $vss]]
}
puts "Power grid, straps by layer (um). First is the centre of the first VDD and VSS strap.\n"
print_table {Layer Direction Width Pitch First VDD VSS} $rows
set grid_rows $rows

# Bump sites
# The shader engine's sites are 50 um apart for each rail, VDD at x, y = 25 +
# 50i and VSS 25 um further in both. A site is on its rail when an M9 strap
# of that rail lies under it.
set rows {}
foreach {net_name first} {VDD 25 VSS 50} {
    set boxes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set sites 0
    set covered 0
    set farthest 0
    for {set x $first} {$x * $dbu < [$die xMax]} {incr x 50} {
        for {set y $first} {$y * $dbu < [$die yMax]} {incr y 50} {
            incr sites
            set site_x [expr {$x * $dbu}]
            set site_y [expr {$y * $dbu}]
            set nearest {}
            foreach box $boxes {
                lassign $box x1 x2 y1 y2
                if {$site_y < $y1 || $site_y > $y2} {
                    continue
                }
                set off [expr {$site_x < $x1 ? $x1 - $site_x : ($site_x > $x2 ? $site_x - $x2 : 0)}]
                if {![llength $nearest] || $off < $nearest} {
                    set nearest $off
                }
            }
            if {$nearest eq ""} {
                set farthest inf
            } elseif {$nearest == 0} {
                incr covered
            } elseif {$farthest ne "inf"} {
                set farthest [expr {max($farthest, $nearest)}]
            }
        }
    }
    if {$farthest eq "inf"} {
        set farthest "no strap"
    } elseif {$covered == $sites} {
        set farthest -
    } else {
        set farthest [format %.3f [um $farthest]]
    }
    lappend rows [list $net_name "x, y = $first + 50i" $sites $covered $farthest]
}
puts "Bump sites over the die, against the M9 straps of their rail:\n"
print_table {Rail Grid Sites {On a strap} {Farthest off a strap (um)}} $rows
if {$note_file ne ""} {
    set text [rst_table {Layer Direction {Width (um)} {Pitch (um)} {First, VDD / VSS} {VDD straps} {VSS straps}} $grid_rows]
    set sites {}
    set all 1
    foreach row $rows {
        lassign $row net_name grid count covered farthest
        lappend sites "$covered of the $count $net_name sites"
        if {$covered != $count} {
            set all 0
        }
    }
    append text "\n\n" [paragraph "[join $sites { and }] lie on an M9 strap of their rail[expr {$all ? "" : ", **not all of them**"}]."]
    dict set generated grid $text
}

# Clock tree
# Walk each clock from its port through buffers, inverters and clock gates,
# and count what hangs on it. Inverters and buffers with no load on their
# output are the tree builder's dummy loads.
proc kind_of {master_name} {
    switch -glob -- $master_name {
        ICG*    { return gate }
        BUF*    { return buffer }
        HB*     { return buffer }
        INV*    { return inverter }
        CKINV*  { return inverter }
        fakeram* { return macro }
        default { return register }
    }
}
proc origin_of {name} {
    foreach {pattern origin} {
        clkbuf_*       {tree builder}
        delaybuf_*     {tree builder, latency balance}
        clk_port_*     {port-register branch roots and trims}
        clk_slew*      {far-sink groups}
        clk_leaf_trim* {leaf trim delay stages}
        port_clock_delay_* {global-route port trim delays}
        sram_clk_tap*  {SRAM clock taps}
        wire*          {design repair on a clock wire}
    } {
        if {[string match $pattern $name]} {
            return $origin
        }
    }
    return other
}
set rows {}
set branch_rows {}
set origins {}
foreach clock {clk pclk} {
    set counts [dict create register 0 macro 0 gate 0 buffer 0 inverter 0 load 0]
    set depth 0
    set seen {}
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            set master_name [[$inst getMaster] getName]
            set kind [kind_of $master_name]
            if {$kind in {buffer inverter gate}} {
                set output {}
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        set output [$term getNet]
                    }
                }
                if {$output eq ""} {
                    dict incr counts load
                    continue
                }
                if {$kind ne "gate" && [string match clk_port_*_root [$inst getName]]} {
                    lappend branch_rows [list $clock [$inst getName] $master_name $output]
                }
                if {$kind ne "gate"} {
                    dict incr origins [list $clock [origin_of [string map {\\ ""} [$inst getName]]]]
                }
                set next [expr {$kind eq "gate" ? $level : $level + 1}]
                set depth [expr {max($depth, $next)}]
                lappend queue [list $output $next]
            }
            dict incr counts $kind
        }
    }
    lappend rows [list $clock [dict get $counts register] [dict get $counts macro] [dict get $counts gate] \
        [dict get $counts buffer] [dict get $counts inverter] [dict get $counts load] $depth]
}
puts "Clock trees, from the port:\n"
print_table {Clock Registers Macros Gates Buffers Inverters {Dummy loads} {Buffer levels}} $rows
set tree_rows [lmap row $rows {lmap cell $row {expr {[string is integer -strict $cell] ? [group_digits $cell] : $cell}}}]

set rows {}
dict for {key count} $origins {
    lappend rows [list {*}$key $count]
}
set rows [lsort -index 0 [lsort -integer -decreasing -index 2 $rows]]
puts "Clock buffers and inverters by origin, dummy loads aside:\n"
print_table {Clock Origin Cells} $rows
set origin_rows [lmap row $rows {lreplace $row 2 2 [group_digits [lindex $row 2]]}]

# Port-register branches: registers below each branch root, through buffers only
set rows {}
foreach entry $branch_rows {
    lassign $entry clock name master_name net
    set registers 0
    set buffers 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [kind_of [[$inst getMaster] getName]]
            if {$kind eq "register"} {
                incr registers
            } elseif {$kind eq "buffer"} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        incr buffers
                        lappend queue [$term getNet]
                    }
                }
            }
        }
    }
    set root [$block findInst $name]
    lassign [$root getLocation] x y
    lappend rows [list $name $master_name [format "(%.1f, %.1f)" [um $x] [um $y]] $buffers $registers]
}
puts "Port-register branches of clk:\n"
print_table {Root Cell Location Buffers Registers} $rows
if {$note_file ne ""} {
    set text [rst_table {Clock Registers Macros Gates Buffers Inverters {Dummy loads} {Buffer levels}} $tree_rows]
    append text "\n\nBuffers and inverters of each tree by origin, dummy loads aside:\n\n"
    append text [rst_table {Clock Origin Cells} $origin_rows]
    append text "\n\n" [paragraph "Port-register branches of ``clk``, with the buffers and registers below each root:"] "\n\n"
    append text [rst_table {Root Cell Location Buffers Registers} $rows]
    dict set generated tree $text
}

# Generated text into the notes
if {$note_file ne ""} {
    foreach name $note_blocks {
        if {![dict exists $generated $name]} {
            fail "nothing was printed for the '$name' block of $note_file"
        }
    }
    write_note $note_file $note_lines $note_blocks $generated
    puts "Wrote the figures of the $run_name into $note_file"
    if {$integration_file ne ""} {
        write_note $integration_file $integration_lines $integration_blocks $generated_integration
        puts "Wrote the scan and power figures of the $run_name into $integration_file"
    }
}
