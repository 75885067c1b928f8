# Pins by edge, in port order

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Edges
# West: ingress from the geometry engine. East: rasterizer. North: AXI to the
# L2 fabric. South: APB, scan, clocks and resets.
proc edge_of {name} {
    switch -glob -- $name {
        ing_* { return west }
        ras_* { return east }
        axi_* { return north }
        default { return south }
    }
}

# Port order is the order of declaration, taken from the netlist's module
# header since odb keeps ports sorted by name, with bits from 0 upwards.
set netlist [open $build_dir/1_synth.v]
set text [read $netlist]
close $netlist
if {![regexp "module $design\\s*\\((\[^)\]*)\\)" $text -> header]} {
    error "no module header for $design in 1_synth.v"
}
set declared {}
foreach port [split [string map {"\n" "" " " ""} $header] ","] {
    dict set declared $port [dict size $declared]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit]} {
        set base $name
        set bit 0
    }
    if {![dict exists $declared $base]} {
        error "port $name is not in the module header"
    }
    lappend pins([edge_of $name]) [list [dict get $declared $base] $bit $name]
}

# Horizontal pins on M4 on the west and east edges, vertical pins on M5 on the
# north and south edges, both on the 0.048 um track pitch. Pins spread evenly
# over the core's span of their edge, a whole number of tracks apart, in port
# order from west to east and from north to south.
set pitch 0.048
set offset 0.012
set depth 0.240
set width 0.024
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set report [open $build_dir/reports/pins.rpt w]
foreach edge {west east north south} {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $pins($edge)]]
    set count [llength $ordered]
    if {$edge in {west east}} {
        set low [expr {double([$core yMin]) / $dbu}]
        set high [expr {double([$core yMax]) / $dbu}]
        set layer M4
    } else {
        set low [expr {double([$core xMin]) / $dbu}]
        set high [expr {double([$core xMax]) / $dbu}]
        set layer M5
    }
    set step [expr {floor(($high - $low) / $count / $pitch) * $pitch}]
    if {$step < 2 * $pitch} {
        error "$count pins do not fit the $edge edge"
    }
    set start [expr {$low + ($high - $low - $step * ($count - 1)) / 2}]
    set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
    if {$edge in {west east}} {
        set ordered [lreverse $ordered]
    }

    # Clock ports in the middle of the edge
    # From the corner of the south edge the clock took 149 ps at the slow
    # corner to reach the root buffer in the middle of the core.
    if {$edge eq "south"} {
        set clocks [lsearch -all -inline -index 2 -regexp $ordered {^p?clk$}]
        set others [lsearch -all -inline -index 2 -not -regexp $ordered {^p?clk$}]
        set middle [expr {[llength $others] / 2}]
        set ordered [concat [lrange $others 0 $middle-1] $clocks [lrange $others $middle end]]
    }
    set index 0
    foreach pin $ordered {
        set name [lindex $pin 2]
        set along [expr {$start + $index * $step}]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
            north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        puts $report [format "%-5s %-3s %9.3f %9.3f %s" $edge $layer {*}$location $name]
        incr index
    }
    puts [format "Pins: %-5s %4d on %s, %.3f um apart" $edge $count $layer $step]
}
close $report

write_stage 2_4_pins
