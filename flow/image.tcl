# DEF of the placed design for the layout picture

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
