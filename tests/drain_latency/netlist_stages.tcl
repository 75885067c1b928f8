# Register stages of the drain path in a netlist, bank by bank (OpenSTA)

set netlist $::env(DRAIN_NETLIST)
set limit [expr {[info exists ::env(DRAIN_LIMIT)] ? $::env(DRAIN_LIMIT) : 5}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc finish {passed failed} {
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

if {![file readable $netlist]} {
    puts "FAIL: cannot read $netlist"
    finish 0 1
}

# Libraries and netlist
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {[catch {read_verilog $netlist; link_design pontoise_asp} message]} {
    puts "FAIL: $netlist does not link: $message"
    finish 0 1
}

# A register input that takes data: D of a flop, any input but the clock of a
# macro. Scan inputs and clock-gate enables are left out, because the scan
# chain joins flops that share no data path.
proc data_input {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set name [$pin port_name]
    if {[string match fakeram* [[[$pin instance] cell] name]]} {
        return [expr {$name ne "clk"}]
    }
    return [expr {$name eq "D"}]
}

proc outputs {cells} {
    return [get_pins -of_objects $cells -filter "direction == output"]
}

# Breadth-first walk over register stages from the given cells. Fills
# stage_of(pin) with the first stage at which each data input is reached.
proc walk {start depth stage_var} {
    upvar $stage_var stage_of
    array unset stage_of
    set seen [dict create]
    foreach cell $start {
        dict set seen [get_full_name $cell] 1
    }
    set frontier $start
    for {set stage 1} {$stage <= $depth && [llength $frontier] > 0} {incr stage} {
        set reached {}
        foreach pin [get_fanout -from [outputs $frontier] -endpoints_only -flat] {
            if {![data_input $pin]} {
                continue
            }
            set pin_name [get_full_name $pin]
            if {[info exists stage_of($pin_name)]} {
                continue
            }
            set stage_of($pin_name) $stage
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            if {![dict exists $seen $cell_name]} {
                dict set seen $cell_name 1
                lappend reached $cell
            }
        }
        set frontier $reached
    }
}

# Deepest of the first-reached stages over a set of pins, or -1 if one is missed
proc deepest {pins stage_var} {
    upvar $stage_var stage_of
    set worst 0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![info exists stage_of($name)]} {
            return -1
        }
        set worst [expr {max($worst, $stage_of($name))}]
    }
    return $worst
}

# Read request flops and write-data register
set requests [get_cells -quiet -filter "ref_name =~ *DF*" {u_commit.rd_valid_q* u_commit.rd_bank_q* u_commit.rd_row_q* u_commit.rd_hit_q*}]
set word_register [get_cells -quiet -filter "ref_name =~ *DF*" {u_axi.word*.data*}]
set word_inputs {}
foreach pin [get_pins -of_objects $word_register -filter "direction == input"] {
    if {[data_input $pin]} {
        lappend word_inputs $pin
    }
}
puts "[llength $requests] read request flops, [llength $word_register] write-data flops"
if {[llength $requests] != 60 || [llength $word_register] != 256} {
    puts "FAIL: expected 60 read request flops (4 quads x valid, bank, row, and a bank hit for each of 16 banks) and 256 write-data flops"
    finish 0 1
}

# Request to each bank macro (address and chip enable)
walk $requests [expr {$limit + 1}] to_macro

set passed 0
set failed 0
puts "bank  request to macro  macro to write data  stages  result"
for {set bank 0} {$bank < 16} {incr bank} {
    set macro [get_cells -quiet "u_stage.bank\\\[$bank\\\].u_bank.u_sram.u_macro"]
    if {[llength $macro] != 1} {
        puts [format "%4d  macro not found                                FAIL" $bank]
        incr failed
        continue
    }
    set address [get_pins -of_objects $macro -filter "lib_pin_name =~ addr_in*"]
    set enable [get_pins -of_objects $macro -filter "lib_pin_name == ce_in"]
    set front [deepest [concat $address $enable] to_macro]

    walk $macro [expr {$limit + 1}] to_word
    set data_stages -1
    foreach pin $word_inputs {
        set name [get_full_name $pin]
        if {[info exists to_word($name)]} {
            set data_stages [expr {$data_stages < 0 ? $to_word($name) : min($data_stages, $to_word($name))}]
        }
    }
    if {$front < 0 || $data_stages < 0} {
        puts [format "%4d  %16s  %19s  %6s  FAIL (no path)" $bank \
            [expr {$front < 0 ? "-" : $front}] [expr {$data_stages < 0 ? "-" : $data_stages}] -]
        incr failed
        continue
    }
    set total [expr {$front + $data_stages}]
    if {$total > $limit} {
        puts [format "%4d  %16d  %19d  %6d  FAIL (over %d)" $bank $front $data_stages $total $limit]
        incr failed
    } else {
        puts [format "%4d  %16d  %19d  %6d  pass" $bank $front $data_stages $total]
        incr passed
    }
}
finish $passed $failed
