# Fill, final database, DEF, netlist and extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source $project_dir/scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage 5_4_hold

set block [ord::get_db_block]

# Fill
# Every gap in every row gets a filler, so that the wells and implants run
# unbroken between the taps. Decap cells are left out, because added after
# routing they can break spacing to the wires.
# Each threshold voltage needs fillers of its own implant (DPL-0050 with
# SLVT cells in the rows and no SLVT filler).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/final_$net.rpt
}

# Nets that carry a port's name without being that port's net
# Buffering at the ports and the scan restitch move a port to a new net and
# leave the old net with the port's name. In the Verilog netlist that name
# then means the port itself, which shorts the two nets: on the routed
# database of the frozen RTL, scan_out[12] joined two scan chains, and
# axi_rready and axi_wstrb[2] each joined an inner net to a port. Such nets
# get a name of their own.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} {
        continue
    }
    set suffix 0
    while {[$block findNet "${name}_inner$suffix"] ne "NULL"} {
        incr suffix
    }
    $net rename "${name}_inner$suffix"
    puts "Net $name is not the port's net: renamed ${name}_inner$suffix"
    incr renamed
}
puts "Nets renamed off port names: $renamed"

# Physical-only masters stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}

# The database and DEF are written before extraction, which drops the
# router's patches from the wires. The database takes its final name only
# once the reports below have run.
rename_port_named_nets
write_db $build_dir/6_final.odb.tmp
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical $build_dir/6_final.v

# Parasitics
# ASAP7's extraction rules hold a single corner, so one SPEF serves every
# STA corner. Each corner reads it on its own, or the fast one keeps the
# estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the values of the kit's extraction rules. The drop
# here is fed from every top strap and only shows that the grid holds
# together. Sign-off measures it from the bump sites.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Reports
utl::teeFileBegin $build_dir/reports/final.rpt
report_stage_timing
report_cell_usage
report_power -scene slow
check_antennas -report_file $build_dir/reports/final_antennas.rpt
foreach {net volts} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -corner slow -error_file $build_dir/reports/final_ir_$net.rpt
}
utl::teeFileEnd
write_clock_report $build_dir/reports/6_final_clock.rpt

file rename -force $build_dir/6_final.odb.tmp $build_dir/6_final.odb
