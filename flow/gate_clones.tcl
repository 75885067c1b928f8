# Gate clones, made before the clock tree stage
#
# Sourced by the placement stage. Made in the clock tree stage itself, the
# clones stopped its last repair_design (signal 11 in dbModITerm::getParent).

# A gate that clocks several hundred registers needs four or five buffer
# levels below it, and the tree builder delays every other branch to match:
# the release tree had 1,161 BUFx24 delay cells and 505 ps of mean insertion
# at the slow corner, with the commit gate's 1,676 registers the deepest. Such
# a gate is cloned once for each group of at most 160 of its registers, split
# by location, and the gate and each clone sit at the centre of their group.
set clone_limit 160

proc place_at_centre {inst entries} {
    set x_sum 0
    set y_sum 0
    foreach entry $entries {
        incr x_sum [lindex $entry 1]
        incr y_sum [lindex $entry 2]
    }
    $inst setLocation [expr {$x_sum / [llength $entries]}] [expr {$y_sum / [llength $entries]}]
    $inst setPlacementStatus PLACED
}

set clone_count 0
set cloned_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= $clone_limit} {
        continue
    }
    set groups [bisect $sinks $clone_limit]
    place_at_centre $inst [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        # The instance comes from the timer's edit commands: one made in odb
        # stopped repair_design later in the stage (signal 11).
        set clone_name [string map {\\ "" \[ "" \] "" . _} [$inst getName]]_clone$index
        make_instance $clone_name [lindex [get_lib_cells */[$master getName]] 0]
        foreach pin {CLK ENA SE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                continue
            }
            connect_pin [get_nets -of_objects [get_pins "[$inst getName]/$pin"]] $clone_name/$pin
        }
        odb::dbNet_create $block ${clone_name}_clk
        connect_pin ${clone_name}_clk $clone_name/GCLK
        foreach entry $group {
            set iterm [lindex $entry 0]
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin ${clone_name}_clk $pin
        }
        set clone [sta::sta_to_db_inst [get_cells $clone_name]]
        [[$clone findITerm GCLK] getNet] setSigType CLOCK
        place_at_centre $clone $group
        incr clone_count
    }
    incr cloned_gates
}
puts "Gates cloned: $cloned_gates, with $clone_count clones"

