# ECO on the routed database: timing and electrical repair on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
source $flow_dir/port_clock_trim.tcl
set ::clock_tree_built 1
load_stage 5_2_route

set block [ord::get_db_block]

# Extracted parasitics
# ASAP7's extraction rules hold one corner, so both STA corners read the same
# SPEF. Each corner must read it on its own, or the fast corner keeps the
# estimate and hold reads a few ps off. The placement estimate is made first
# and the SPEF then overrides it on every net. Without an estimate the
# resizer gives every net that it builds or changes no wire at all (EST-0027).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X

proc extract_and_read {spef} {
    global platform_dir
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
set port_trim_limit 35.0
set port_offset_before [port_offset_worst [port_clock_offsets clk]]
puts [format "Before: setup %.1f ps (slow), hold %.1f ps (fast), %d nets with router markers, port registers up to %.1f ps from the mean" \
    $setup_before $hold_before [llength $marked] $port_offset_before]

if {$setup_before >= 0 && $hold_before >= 0 && ![llength $marked] && $port_offset_before <= $port_trim_limit} {
    puts "Nothing to repair"
    write_stage 5_3_eco
    exit
}

# Repair
# Global routing is opened first, so that it follows every net that the
# repair changes.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Port-register clock trim, on the extracted clock arrivals (see
# port_clock_trim.tcl). Its edits leave the parasitics estimate inconsistent
# (EST-0104 in the next repair), so the estimate is made again and the
# extraction read over it once more. The nets that the trim changed keep the
# estimate where the extraction no longer matches their pins; they are
# routed and extracted again below.
set trim_nets [trim_port_clocks clk $port_trim_limit $build_dir/reports/5_3_eco_port_trim.rpt]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/reports/5_3_eco_before.spef
}
set port_offset_trim [port_offset_worst [port_clock_offsets clk]]

# Design rules first, then setup, then hold. The slew margin covers the nets
# that the ECO routes again. Setup repair takes one pass over every failing
# endpoint, with SLVT within its share, on the extracted wires: at global
# route the worst paths were the AXI read data inputs behind hold buffers
# on long wires, the W data outputs behind small drivers and the quad data
# select, which repair at the tree stage saw on estimated wires only.
repair_electrical 10
# Buffer removal is left out: removing a buffer on a routed net stopped the
# incremental global route with GRT-0703 (no segment reaches the pin).
repair_setup -setup_margin 0 -repair_tns 100 -max_passes 1 -skip_buffer_removal -verbose
set setup_repaired [worst_slack -max -scene slow]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -verbose
puts [format "After repair, before the reroute: setup %.1f ps (slow), hold %.1f ps (fast), port registers up to %.1f ps from the mean" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [port_offset_worst [port_clock_offsets clk]]]

# Shift-mode hold on scan_en
# In shift mode scan_en is free and its minimum input delay is zero, counted
# from the mean clock arrival, so the buffer tree from placement must be
# slower than the latest register clock. Where it is not, at either corner,
# hold buffers go in behind the port's own buffer, ahead of the whole tree,
# until every scan_en path holds 40 ps. Sign-off read such paths 17 ps worse
# than this stage did in the first sign-off. Shift setup has nanoseconds to
# spare, and in functional mode scan_en is constant.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
proc scan_enable_hold {} {
    set worst 1e9
    foreach scene {slow fast} {
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $scene] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set dbu [$block getDbUnitsPerMicron]
set head_net [[$block findBTerm scan_en] getNet]
set head_box [[$block findBTerm scan_en] getBBox]
set port_loads [$head_net getITerms]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $port_loads 0] getInst]
    set head_net [[$port_buffer findITerm Y] getNet]
    set head_box [$port_buffer getBBox]
}
set head_location [list [expr {([$head_box xMin] + [$head_box xMax]) / 2.0 / $dbu}] \
    [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
set scan_enable_buffers 0
while {[scan_enable_hold] < 40.0} {
    if {$scan_enable_buffers >= 8} {
        error "scan_en still misses shift-mode hold by [format %.1f [scan_enable_hold]] ps after $scan_enable_buffers buffers"
    }
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [$head_net getName] \
        -buffer_name scan_en_hold -location $head_location
    incr scan_enable_buffers
}
puts [format "scan_en hold buffers: %d, shift-mode hold %.1f ps" $scan_enable_buffers [scan_enable_hold]]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Every cell may move while the placer legalizes. The whole block is routed
# again below, so no route is kept that a moved cell would break, and with
# the unchanged cells locked the same legalization at global route put the
# hold buffers and the larger leaf buffers far from their nets: setup fell
# from -250.9 to -398.3 ps (runs/eco_setup_trim.rst).
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend touched $inst
}
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
puts "ECO cells new or resized: [llength $touched]"

# Reroute
# The wires of every net on a new or resized cell are taken out and routed
# again from fresh guides.
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $trim_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
puts "ECO nets with new or moved pins: [dict size $nets]"

# The incremental global route leaves guides on every net, and the detailed
# router assigns tracks to every guide. On the converged route of the
# release candidate, with only the changed nets' wires taken out, that gave
# 2,037,945 markers a third of the way through the router's first pass. A
# trial that took the wires of 20 nets and the guides of every other net
# still ran the first pass over the whole block (26 minutes, 47.7 GB) and
# left 1,420 markers (runs/eco_setup_trim.rst). So every signal and clock
# wire is taken out and the whole block is routed again from the new
# guides, as the route stage routes it.
set all_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend all_nets $net
    }
}
destroy_wires $all_nets
puts "ECO: wires taken out of [llength $all_nets] nets, the block is routed again"

# The router runs its own schedule, as in the route stage. It stopped with
# DRT-1231 (a pin without access point) where old wires were kept; those
# nets would lose their wires and the route would run again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $build_dir/reports/5_3_eco_drc.rpt \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set blocked {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend blocked [$iterm getNet]
        }
    }
    if {$attempt >= 3 || ![llength $blocked]} {
        error "ECO route failed: $message"
    }
    puts "Route attempt $attempt stopped on [llength $blocked] pins without access, their nets are routed again"
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental -critical_nets_percentage 0
}

if {![design_is_routed]} {
    error "ECO route leaves unrouted nets"
}
set markers [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt]

write_stage 5_3_eco

# Figures after the ECO, on fresh extraction
extract_and_read $build_dir/reports/5_3_eco_after.spef
set setup_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min -scene fast]

utl::teeFileBegin $build_dir/reports/eco.rpt
puts [format "%-22s %10s %10s" "" before after]
puts [format "%-22s %10.1f %10.1f" "setup WNS slow (ps)" $setup_before $setup_after]
puts [format "%-22s %10.1f %10.1f" "hold WNS fast (ps)" $hold_before $hold_after]
puts [format "%-22s %10.1f %10.1f" "port offset (ps)" $port_offset_before [port_offset_worst [port_clock_offsets clk]]]
puts [format "Estimated before the reroute: port offset %.1f ps after the trim, setup %.1f ps after setup repair" $port_offset_trim $setup_repaired]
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
write_clock_report $build_dir/reports/5_3_eco_clock.rpt
