# Scan flops: every DFFHQN becomes its SDFH twin

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name with its nets moved over. SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_([LR])$} $master_name -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set term [$inst findITerm $pin]
        if {[$term getNet] eq "NULL"} {
            error "$name/$pin is not connected"
        }
        dict set nets $pin [$term getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "Scan swap: $swapped flops replaced by SDFH, $left plain flops left"
if {$left} {
    error "$left flops have no scan twin"
}

write_stage 2_2_scan
