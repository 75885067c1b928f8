# Extraction of a routed database for the ECO stages, in a session of its
# own. extract_parasitics drops the router's patch wires from the database
# that it works on, and in the release 1.0 run the ECO stage wrote its
# database after extracting, so the sign-off routing check found no patch
# and the GDS lacked 25 wires. The ECO sessions, which write the database,
# therefore never extract. EXTRACT_DB names the database (default the
# route stage's) and EXTRACT_SPEF the SPEF written (default the ECO's).

source [file join [file dirname [info script]] setup.tcl]
set db [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build_dir/5_2_route.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build_dir/reports/5_3_eco.spef"}]
read_db $db
read_constraints func
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
