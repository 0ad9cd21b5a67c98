# Timing figures that a reading of the constraints gives a level

# Each port's worst setup and hold slack, the worst slack of each clock and
# of the bounded paths, and the lines that check_setup prints, so that two
# readings of one SDC can be compared figure by figure.
proc timing_figures {} {
    set figures [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                dict set figures "port_$side [get_full_name $port]" $slack
            }
        }
    }
    set ends [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        set group [expr {[$end is_path_delay] ? "bounded" : [get_full_name [$end target_clk]]}]
        set key "worst_[$end min_max] $group"
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $figures $key] || [dict get $figures $key] > $slack} {
            dict set figures $key $slack
        }
    }
    with_output_to_variable report {check_setup -verbose}
    dict set figures "check_setup lines" [llength [lsearch -all -inline -not [split $report \n] ""]]
    return $figures
}

proc write_figures {figures path} {
    set channel [open $path w]
    foreach key [lsort [dict keys $figures]] {
        puts $channel [format "%s\t%.3f" $key [dict get $figures $key]]
    }
    close $channel
}

proc read_figures {path} {
    set figures [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] key value
        if {![string is double -strict $value]} {
            close $channel
            error "$path: unreadable line: $line"
        }
        dict set figures $key $value
    }
    close $channel
    return $figures
}
