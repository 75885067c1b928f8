# Placed design against the floorplan and scan targets

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set design pontoise_asp
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $project_dir/build/$design
}
if {[info exists ::env(PLACED_DB)]} {
    read_db $::env(PLACED_DB)
} else {
    read_db $build_dir/3_place.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Outline and utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "Outline: die %.3f x %.3f um (%.3f:1), utilization %.1f%%" [um [$die dx]] [um [$die dy]] $ratio $utilization]
if {abs($ratio - 1.25) > 0.0125} {
    fail "die ratio $ratio is not 1.25:1"
}
# The outline is sized at 54% with the synthesized netlist. The floorplan
# stage then removes the synthesis buffers (a little over a point), and
# placement repair adds buffers back.
if {$utilization < 51.0 || $utilization > 62.0} {
    fail [format "utilization %.1f%% is outside 51%% to 62%% (54%% at the outline, less the synthesis buffers, plus repair)" $utilization]
}

# Macro arrangement
set bank {}
set landing {}
set table {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_stage\.bank\\?\[(\d+)\\?\]\.} $name -> index]} {
        dict set bank $index $inst
    } elseif {[regexp {^u_refetch\..*landing\\?\[(\d+)\\?\]} $name -> index]} {
        dict set landing $index $inst
    } elseif {[regexp {(offset|length)_table} $name -> kind]} {
        dict set table $kind $inst
    } else {
        fail "unexpected macro $name"
    }
}
proc expect_orient {inst orient} {
    if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], expected $orient"
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
for {set index 0} {$index < 16} {incr index} {
    if {![dict exists $bank $index]} {
        fail "bank $index missing"
        continue
    }
    set inst [dict get $bank $index]
    expect_orient $inst [expr {$index % 2 ? "R0" : "MY"}]
    set box [$inst getBBox]
    if {($index < 8) != ([$box yMin] > $middle)} {
        fail "bank $index is in the wrong row"
    }
    if {$index % 8 && [$box xMin] <= [[[dict get $bank [expr {$index - 1}]] getBBox] xMin]} {
        fail "bank $index is not east of bank [expr {$index - 1}]"
    }
    if {$index % 2} {
        set channel [um [expr {[$box xMin] - [[[dict get $bank [expr {$index - 1}]] getBBox] xMax]}]]
        if {$channel < 11.0 || $channel > 13.0} {
            fail "channel of banks [expr {$index - 1}] and $index is $channel um"
        }
    }
}
foreach {index orient} {0 MY 1 R0 2 MY 3 R0} {
    expect_orient [dict get $landing $index] $orient
}
if {[[[dict get $landing 0] getBBox] yMin] <= [[[dict get $landing 2] getBBox] yMin]} {
    fail "landing banks 0 and 1 are not above 2 and 3"
}
expect_orient [dict get $table offset] MY
expect_orient [dict get $table length] R0
set band [um [expr {[[[dict get $bank 0] getBBox] yMin] - [[[dict get $bank 8] getBBox] yMax]}]]
if {$band < 70.0} {
    fail "middle band is $band um tall"
}
puts [format "Macros: %d, middle band %.2f um" [llength $macros] $band]

# Keep-outs
# No cell within the row cut around a macro (1.08 um beside, 2.16 um above
# and below), and nothing but bank clusters and taps in the bank channels.
set cells 0
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - round(1.08 * $dbu) && [$box xMin] < [$keep xMax] + round(1.08 * $dbu)
            && [$box yMax] > [$keep yMin] - round(2.16 * $dbu) && [$box yMin] < [$keep yMax] + round(2.16 * $dbu)} {
            fail "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}
set regions 0
foreach region [$block getRegions] {
    if {![string match bank_channel_* [$region getName]]} {
        continue
    }
    incr regions
    set members {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            dict set members $inst 1
        }
    }
    foreach area [$region getBoundaries] {
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} {
                if {[dict exists $members $inst]} {
                    fail "bank cluster cell [$inst getName] is outside [$region getName]"
                }
                continue
            }
            if {![dict exists $members $inst] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
                fail "[$inst getName] is in [$region getName] but not in its bank clusters"
            }
        }
    }
}
if {$regions != 8} {
    fail "$regions bank channel regions, expected 8"
}

# Pin sides and layers
set sides {ing_ west ras_ east axi_ north}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side south
    dict for {prefix edge} $sides {
        if {[string match $prefix* $name]} {
            set side $edge
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
                east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
                north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}] }
                south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}] }
            }
            if {!$ok} {
                fail "$name is not on the $side edge on its layer ($layer)"
            }
        }
    }
}

# Scan chains
# Each chain is traced backwards from scan_out[i] through buffers to
# scan_in[i]. Chain 15 holds only pclk flops and chains 0 to 14 only clk flops
# in nearly equal numbers, every scan flop is on exactly one chain with its
# SE on scan_en, and no chain ends on a synchronizer's first stage.
proc driver_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set found ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found $iterm
            }
        }
        if {$found eq ""} {
            return {none ""}
        }
        set inst [$found getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[driver_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
            fail "SE of [$inst getName] is not driven by scan_en"
        }
    }
}
set seen {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [driver_of $net] kind source
    if {$kind ne "inst"} {
        fail "scan_out\[$chain\] is not driven by a flop"
        continue
    }
    if {[regexp {\.stage1(\\?\[\d+\\?\])?\$} [$source getName]]} {
        fail "chain $chain ends on synchronizer stage [$source getName]"
    }
    set length 0
    while {$kind eq "inst"} {
        if {![string match SDFH* [[$source getMaster] getName]]} {
            fail "chain $chain passes through [$source getName]"
            break
        }
        if {[dict exists $seen $source]} {
            fail "[$source getName] is on two chains"
            break
        }
        dict set seen $source 1
        set clock [driver_of [[$source findITerm CLK] getNet]]
        set expected [expr {$chain == 15 ? "pclk" : "clk"}]
        if {$clock ne [list port $expected]} {
            fail "chain $chain holds [$source getName] clocked by [lindex $clock 1]"
        }
        incr length
        lassign [driver_of [[$source findITerm SI] getNet]] kind source
    }
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
        fail "chain $chain does not start at scan_in\[$chain\]"
    }
    lappend lengths $length
}
puts "Chains: $lengths ([dict size $seen] of $scan_flops scan flops)"
if {[dict size $seen] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $seen]}] scan flops are on no chain"
}
set core_lengths [lrange $lengths 0 14]
if {[llength $core_lengths] == 15 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 2} {
    fail "clk chains are unbalanced: $core_lengths"
}

# Routing layers
# The flow's top signal layer is the specification's, and only supply nets
# use M8 and M9.
set setup [open $project_dir/flow/setup.tcl]
set text [read $setup]
close $setup
set limits [open $project_dir/signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp {set max_routing_layer (\S+)} $text -> flow_top
regexp {top_layer = "(\S+)"} $limits_text -> spec_top
if {![info exists flow_top] || ![info exists spec_top] || $flow_top ne $spec_top} {
    fail "flow routes signals up to [expr {[info exists flow_top] ? $flow_top : "?"}], specification allows [expr {[info exists spec_top] ? $spec_top : "?"}]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        fail "signal net [$net getName] has special wires"
        break
    }
}
set top_supply {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL"} {
                dict set top_supply [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $top_supply $layer]} {
        fail "no supply mesh on $layer"
    }
}
puts "Routing: signals up to $flow_top, supply layers [lsort [dict keys $top_supply]]"

if {$failures} {
    puts "CHECK FLOORPLAN: $failures failure(s)"
    exit 1
}
puts "CHECK FLOORPLAN: pass ($cells cells)"
