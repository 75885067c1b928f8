# Floorplan: outline from the synthesized area, rows and tracks

source [file join [file dirname [info script]] setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQNx* [$master getName]]} {
            incr flops
        }
    }
}
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {double([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight] / $dbu / $dbu}]
set scan_area [expr {$flops * $scan_growth}]

# Outline
# The core holds the synthesized cells, the growth of every flop into its scan
# twin, and the macros at 54% utilization:
#   core_area = (cell_area + flops * scan_growth + macro_area) / 0.54
# The die is 1.25:1 and the core sits 2.16 um inside it on every side (eight
# rows, which is also a multiple of the M4 and M5 pitch of 0.048 um):
#   (1.25 H - 2 m) (H - 2 m) = core_area, solved for the die height H.
# The core width is then rounded up to 0.432 um (eight sites, nine M5 tracks)
# and the core height to 2.16 um (eight rows), so the ratio moves a little.
set utilization 0.54
set aspect 1.25
set margin 2.16
set core_target [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {ceil(($aspect * $die_height - 2.0 * $margin) / 0.432) * 0.432}]
set core_height [expr {ceil(($die_height - 2.0 * $margin) / 2.16) * 2.16}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set derivation [format {Outline
  cells        %9.1f um2 (synthesized)
  scan growth  %9.1f um2 (%d flops x %.4f um2)
  macros       %9.1f um2
  core target  %9.1f um2 at %.0f%% utilization
  core         %7.3f x %7.3f um = %9.1f um2 (%.1f%% utilization)
  die          %7.3f x %7.3f um, ratio %.3f} \
    $cell_area $scan_area $flops $scan_growth $macro_area $core_target [expr {100 * $utilization}] \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}]]
puts $derivation
set report [open $build_dir/reports/floorplan.rpt w]
puts $report $derivation
close $report

# Synthesis buffers
# ABC buffers for its own load model (about 11,000 BUFx2 here). They are
# removed once the outline is set, and placement buffers what the placed wires
# need, which gives the router fewer instances.
set cells_before [llength [$block getInsts]]
remove_buffers
puts "Synthesis buffers removed: [expr {$cells_before - [llength [$block getInsts]]}]"

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t

# Tracks
source $platform_dir/openRoad/make_tracks.tcl

write_stage 2_1_floorplan
