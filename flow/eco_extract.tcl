# Extraction of the routed database for the ECO stage, in a session of its
# own. extract_parasitics drops the router's patch wires from the database
# that it works on, and in the release 1.0 run the ECO stage wrote its
# database after extracting, so the sign-off routing check found no patch
# and the GDS lacked 25 wires. The ECO session, which writes the database,
# therefore never extracts.

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_2_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/5_3_eco.spef
