# Scan chains again after the clock tree, leaf net by leaf net, sourced by
# cts.tcl. The chains of global placement are taken apart first.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
    }
}
for {set chain 0} {$chain < 16} {incr chain} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
}

# Buffers that served only scan inputs
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] == 1)} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} {
        break
    }
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "Scan buffers removed: $removed"

set scan_by_leaf 1
source $flow_dir/scan_stitch.tcl

# Nets left with a scan port's name
# A scan_out net that placement buffered keeps the port's name after the port
# moves to the new chain end, and written as Verilog that name would join it
# to the port. Such a net gets a name of its own, as in the final stage.
set renamed 0
for {set chain 0} {$chain < 16} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [[$block findBTerm $name] getNet] eq $net} {
            continue
        }
        set suffix 0
        while {[$block findNet "${name}_inner$suffix"] ne "NULL"} {
            incr suffix
        }
        $net rename "${name}_inner$suffix"
        incr renamed
    }
}
puts "Scan nets renamed off port names: $renamed"
