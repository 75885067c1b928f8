# scan_en buffer tree, built by location after global placement, sourced by place.tcl

set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]

# Sinks: every SE pin and clock-gate test enable, all on the port's net
set sinks [lmap iterm [$scan_enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

proc place_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Levels
# Each level groups every load left on the port's net and gives each group a
# buffer at its centroid, so every SE pin sits behind the same number of
# buffers. The leaves take 24 SE pins (about 25 fF of pins on an 8 um square).
# Above them the fanout falls to 2, because at 32 ohm/um a group much wider
# than 100 um would break the slew limit. RVT buffers are used, because the
# tree switches only in shift and its leakage counts in the idle power.
set levels {
    24 BUFx4_ASAP7_75t_R
     8 BUFx8_ASAP7_75t_R
     4 BUFx12f_ASAP7_75t_R
     4 BUFx12f_ASAP7_75t_R
}
set top_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set loads $sinks
set level 0
while {[llength $loads] > 1} {
    incr level
    if {[llength $levels]} {
        set levels [lassign $levels limit master_name]
        set master [[ord::get_db] findMaster $master_name]
    } else {
        set limit 2
        set master $top_master
    }
    set items [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        list $iterm $x $y
    }]
    set loads {}
    set index 0
    foreach group [bisect $items $limit] {
        set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        # Buffers and nets take different names, because a Verilog netlist
        # cannot hold an instance and a net under one name.
        set name scan_en_l${level}_$index
        set inst [place_buffer $master ${name}_buffer $x $y]
        set net [odb::dbNet_create $block $name]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $scan_enable_net
        lappend loads [$inst findITerm A]
        incr index
    }
    puts [format "scan_en level %d: %d buffers (%s)" $level $index [$master getName]]
}

# Port buffer and trunk
# The root lies near the centre of the core. The port gets a buffer of its
# own at the south edge, and the ECO stage adds hold delay right after it.
# Repeaters every 80 um or less carry the trunk to the root, because the
# port buffer alone gave 343 ps of slew at the root over about 200 um.
set bbox [$scan_enable_port getBBox]
set port_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + $dbu}]
set load [lindex $loads 0]
lassign [[$load getInst] getLocation] root_x root_y
set steps [expr {int(ceil((abs($root_x - $port_x) + abs($root_y - $port_y)) / (80.0 * $dbu)))}]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
    set x [expr {$port_x + ($root_x - $port_x) * $step / double($steps)}]
    set y [expr {$port_y + ($root_y - $port_y) * $step / double($steps)}]
    set name [expr {$step ? "scan_en_trunk_${step}_buffer" : "scan_en_port_buffer"}]
    set inst [place_buffer $top_master $name $x $y]
    set net [odb::dbNet_create $block scan_en_trunk_$step]
    $load disconnect
    $load connect $net
    [$inst findITerm Y] connect $net
    set load [$inst findITerm A]
}
$load connect $scan_enable_net
puts "scan_en tree: [llength $sinks] sinks, $level levels and [expr {$steps - 1}] trunk repeaters below the port buffer"
