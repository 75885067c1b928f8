# Timing repair on the built clock tree

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl

# Port budgets count from the measured mean arrival once the tree is built.
set ::clock_tree_built 1
load_stage 4_1_cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

set cells_before [llength [$block getInsts]]

# Design rules
# The route is still to come, so the margin is that of placement.
repair_electrical 20
set cells_design [llength [$block getInsts]]

# Setup binds at the slow corner and hold at the fast one. The platform bars
# the HB delay cells with every other xp cell. They are freed here because one
# of them replaces two or three buffers on a hold path.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# Setup
# Repair takes one pass over the worst tenth of the failing endpoints. The
# unit gate enables miss by up to 430 ps against their early gate clocks, and
# passes over all of some 5,000 endpoints ran at about 45 a minute without
# moving the worst slack.
repair_setup -setup_margin 0 -repair_tns 10 -max_passes 1 -verbose
detailed_placement
estimate_parasitics -placement

# Setup repair clones gates onto nets that the first pass left near the
# limit (seven clones at 401 ps on the release tree), so the rules are
# repaired again before hold.
repair_electrical 20
detailed_placement
estimate_parasitics -placement
set cells_setup [llength [$block getInsts]]

# Hold
# The margin here is small, because global route repairs hold again on
# better parasitics with a margin of its own.
repair_hold 5

# The AXI registers fill the gaps between the north banks, and hold buffers
# there may find room only south of the 42 um macro row, beyond the placer's
# default reach of 100 rows.
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
set cells_hold [llength [$block getInsts]]

global_connect
estimate_parasitics -placement
require_clean_setup cts
write_stage 4_cts

# Reports
utl::teeFileBegin $build_dir/reports/cts.rpt
puts "Cells added by repair: design rules [expr {$cells_design - $cells_before}], setup and design rules again [expr {$cells_setup - $cells_design}], hold [expr {$cells_hold - $cells_setup}]"
report_stage_timing
utl::teeFileEnd
write_clock_report $build_dir/reports/4_cts_clock.rpt
