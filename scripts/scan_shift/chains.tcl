# Scan chains of a placed database or netlist, traced from scan_in to scan_out

set source_file $::env(SCAN_SOURCE)
set work_dir $::env(SCAN_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $work_dir

if {![file readable $source_file]} {
    puts "FAIL: cannot read $source_file"
    exit 1
}

# Design
if {[file extension $source_file] eq ".odb"} {
    read_db $source_file
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work_dir/netlist.v
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $platform_dir/lef/fakeram7_256x32.lef
    read_verilog $source_file
    link_design pontoise_asp
    file copy -force $source_file $work_dir/netlist.v
}
set block [ord::get_db_block]

# Next stop of a chain from a net: the SI pins and scan_out ports reached
# through buffers and inverters only, each with the inversions on its way.
proc next_stops {start} {
    set stops {}
    set queue [list [list $start 0 0]]
    set seen [dict create $start 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions depth
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName] $inversions]
            }
        }
        if {$depth >= 16} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
                set step [expr {[regexp {^INV} $master] ? 1 : 0}]
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend queue [list $next [expr {$inversions + $step}] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $stops
}

set failures 0
set table [open $work_dir/chains.hex w]
puts "chain  length  inversions  first flop ... last flop"
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL: scan_in\[$chain\] is missing or open"
        incr failures
        puts $table 00000
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    set ending ""
    while {$ending eq ""} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set ending [format "%d stops after %d flops: %s" [llength $stops] $length \
                [join [lmap stop $stops {expr {[lindex $stop 0] eq "port" ? [lindex $stop 1] : [[lindex $stop 1] getName]}}] ", "]]
            break
        }
        lassign [lindex $stops 0] kind object step
        incr inversions $step
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set ending "reaches $object"
            } else {
                set ending done
            }
            break
        }
        # SDFH has QN only, so every flop inverts.
        incr length
        incr inversions
        if {$first eq ""} {
            set first [$object getName]
        }
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set ending "[$object getName]/QN is open"
        }
    }
    if {$ending ne "done"} {
        puts "FAIL: chain $chain $ending"
        incr failures
        puts $table 00000
        continue
    }
    puts [format "%5d  %6d  %10d  %s ... %s" $chain $length $inversions $first $last]
    puts $table [format "%04x%x" $length [expr {$inversions % 2}]]
}
close $table

if {$failures} {
    puts "$failures chain(s) could not be traced"
    exit 1
}
