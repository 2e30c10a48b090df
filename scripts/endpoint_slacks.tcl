# Endpoint slacks

# Write the worst slack and the slack of every endpoint, setup and hold
proc write_endpoint_slacks {channel} {
    foreach side {max min} {
        puts $channel [format "worst\t%s\t%.6f" $side [worst_slack -$side]]
        set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            puts $channel [format "slack\t%s\t%.6f\t%s\t%s" $side [get_property $end slack] \
                [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
        }
        puts "[llength $ends] $side endpoints timed"
    }
}
