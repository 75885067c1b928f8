# Constraints shared by the func and shift modes (ps, fF)

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Once the tree is built, the flow sets ::clock_tree_built and sources this
# file again, so that port budgets count from the measured mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set clock_and_reset_ports [get_ports {clk pclk rst_n prst_n}]
set data_inputs [get_ports -filter "direction == input" {ing_* ras_* axi_* apb_* scan_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_and_reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

# Test mode pins
if {$mode eq "func"} {
    # Functional mode runs with scan shift off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode runs with the reset synchronizers in circuit.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Shift mode bypasses the reset synchronizers, and scan_en is timed.
    set_case_analysis 1 [get_ports scan_mode]
}

# Port budgets, each a share of the port's own clock
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

proc set_port_budget {reference share period pattern} {
    set budget [expr {$share * $period}]
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $pattern"
    }
}

# West edge: ingress
set_port_budget $core_reference 0.40 $clk_period ing_*

# East edge: rasterizer
set_port_budget $core_reference 0.45 $clk_period ras_*

# North edge: AXI4 manager
set_port_budget $core_reference 0.55 $clk_period axi_*

# South edge: APB4
set_port_budget $apb_reference 0.50 $pclk_period apb_*

# South edge: scan. Chain 15 holds the pclk flops and chains 0 to 14 the clk flops.
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_reference 0.50 $clk_period $core_scan_ports
set_port_budget $apb_reference 0.50 $pclk_period {scan_in[15] scan_out[15]}

# scan_en reaches the flops of both clocks, so it carries a delay for each.
set_port_budget $core_reference 0.50 $clk_period {scan_en scan_mode}
set_input_delay {*}$apb_reference -max [expr {0.50 * $pclk_period}] -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_reference -min 0 -add_delay [get_ports {scan_en scan_mode}]

# Clock domain crossings
# Every signal between clk and pclk passes a two-flop synchronizer or is held
# stable by a four-phase handshake until the far side has synchronized its
# request, which takes at least two periods of the receiving clock. We bound
# each crossing to one core period, so a word and its request arrive within
# one clk cycle of each other and the word has settled before it is used.
set crossing_max $clk_period
# Core to APB domain: bounded, not timed against pclk
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# APB to core domain: bounded, not timed against clk
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

set request_word [get_cells {u_apb.req_addr* u_apb.req_write* u_apb.req_wdata* u_apb.req_strb*}]
# The APB request word is launched with its request and held until the
# answer. The core uses it only after the request has passed both synchronizer
# stages, at least two core periods after the word left its register, so the
# word itself is bounded to two core periods.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from $request_word -to [get_clocks clk]

# Asynchronous resets
# rst_n and prst_n change with no relation to either clock and enter through
# reset synchronizers (bypassed in scan mode). Each gets its own clock at zero
# delay, so that its paths are timed at all.
set_input_delay 0 {*}$core_reference [get_ports rst_n]
set_input_delay 0 {*}$apb_reference [get_ports prst_n]
# Reset wires are bounded to one core period like the crossings.
set_max_delay $crossing_max -ignore_clock_latency -from [get_ports {rst_n prst_n}]
# A reset that changes asynchronously has no hold requirement.
set_false_path -hold -from [get_ports {rst_n prst_n}]
