#!/usr/bin/env tclsh
# SLVT share of the standard cells in a netlist (limit 25% of cells)

if {[llength $argv] < 1} {
    puts stderr "usage: check_slvt.tcl NETLIST.v \[LIMIT_PCT\]"
    exit 2
}
set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 25.0}]
if {![file readable $netlist]} {
    puts stderr "check_slvt: cannot read $netlist"
    exit 2
}

set handle [open $netlist]
set text [read $handle]
close $handle

# Fill, tap and decap cells carry no logic, so they are left out of the count.
set physical {^(FILLER|FILLERxp5|TAPCELL|DECAP)}
array set count {L 0 R 0 SL 0 SRAM 0}
set macros 0
foreach {match cell flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(} $text] {
    if {[regexp $physical $cell]} continue
    incr count($flavour)
}
set macros [regexp -all -line {^\s*fakeram\w*\s+\S+\s*\(} $text]

set total [expr {$count(L) + $count(R) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts "check_slvt: no standard cells found in $netlist"
    exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, SRAM %d; macros %d" $total $count(L) $count(R) $count(SL) $count(SRAM) $macros]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
    puts [format "FAIL slvt share %.2f%% is over %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS slvt share %.2f%% is within %.1f%%" $share $limit]
