# DEF and macro outlines of the placed design for the layout picture

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# KLayout sees the SRAMs only as abstracts without a size, so their boxes go
# to a file of their own (um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $build_dir/3_place_macros.txt w]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        puts $boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
close $boxes
