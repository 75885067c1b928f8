# Shared by the read-back checks of the hand-off views (OpenSTA and OpenROAD)

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set design pontoise_asp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set work_dir [file normalize $::env(VIEWS_WORK)]
file mkdir $work_dir
set passed 0
set failed 0

proc pass {message} {
    global passed
    puts "PASS $message"
    incr passed
}

proc fail {message} {
    global failed
    puts "FAIL $message"
    incr failed
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# A file that the check needs and cannot read ends it at once.
proc require_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        finish
    }
}

# Runs a command and returns its messages. An error ends the check.
proc capture {what command} {
    utl_begin
    set status [catch {uplevel 1 $command} result]
    set messages [utl_end]
    if {$status} {
        fail "$what: $result"
        finish
    }
    return $messages
}

# OpenROAD and OpenSTA keep their message capture under different names.
if {[info commands utl::teeStringBegin] ne ""} {
    proc utl_begin {} { utl::teeStringBegin }
    proc utl_end {} { return [utl::teeStringEnd] }
} else {
    proc utl_begin {} { sta::redirect_string_begin }
    proc utl_end {} { return [sta::redirect_string_end] }
}

# Kit libraries of one process corner, with the SRAMs' single view
proc read_kit_libraries {process} {
    global platform_dir
    set lib_dir $platform_dir/lib/NLDM
    suppress_msg 1212
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
}

# Ports of the RTL top as {name direction msb lsb}, with msb and lsb empty for
# a single bit. Yosys reads the top file alone as a black box.
proc rtl_ports {} {
    global project_dir work_dir design
    set stub $work_dir/rtl_ports.v
    exec yosys -q -p "read_verilog -lib $project_dir/rtl/$design.v; write_verilog -blackboxes $stub"
    set handle [open $stub]
    set text [read $handle]
    close $handle
    set ports {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        }
    }
    if {![llength $ports]} {
        fail "no ports found in the RTL top"
        finish
    }
    return $ports
}

# Every bit of those ports, as a dictionary of name and direction
proc rtl_port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
            dict set bits "$name\[$index\]" $direction
        }
    }
    return $bits
}
