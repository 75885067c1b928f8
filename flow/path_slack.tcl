# Worst and total negative slack read from the reported paths

# Worst slack from the worst reported path. After cell swaps the resizer's
# running worst slack drifted from every path: a pass that was undone in
# full left worst_slack at -621.6 ps where the worst path read -24.1 ps.
proc wns {delay scene} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        return 1e9
    }
    return [get_property $path_end slack]
}

proc tns {delay scene} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    return $total
}
