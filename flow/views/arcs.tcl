# Port arcs of a block, measured the way write_timing_model takes them

# Ends kept at each endpoint
# A partition pin carries checks against its rx_clk and core_clk, and only
# the worst end of an endpoint would miss the other clock. An arc that is
# still missed shows as a difference, never as a pass.
set endpoint_ends 4

# Inputs
# Each input in turn gets a zero arrival without a clock, and every check
# that it reaches gives a value against that check's clock: data arrival
# less clock arrival plus the library margin for setup, and clock arrival
# less data arrival plus the margin for hold. The largest of each kind is
# kept. Ends under a max delay exception count with the clock of their
# check, as in write_timing_model, although the bound itself is not in the
# view. The raw reset inputs in latency_free_inputs are the exception: the
# abstract takes their setup values without the clock latency, the way the
# top's -ignore_clock_latency bound times them (flow/top/abstract.tcl), so
# their ends under a max delay exception are measured so too. Arcs go into
# the dictionary as {kind port edge clock} -> ps.
set latency_free_inputs {}
proc input_arcs {arcs inputs kinds} {
    sta::set_use_default_arrival_clock 1
    foreach port $inputs {
        set name [get_full_name $port]
        set_input_delay 0 $port
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count $::endpoint_ends]
            foreach end $ends {
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} {
                    continue
                }
                set clock [$clock_edge clock]
                set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
                if {$kind ni $kinds} {
                    continue
                }
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                if {$kind eq "setup" && [$end is_path_delay] && $name in $::latency_free_inputs} {
                    set value [expr {($arrival + [$end margin]) * 1e12}]
                } elseif {$kind eq "setup"} {
                    set value [expr {($arrival - $latency + [$end margin]) * 1e12}]
                } else {
                    set value [expr {($latency - $arrival + [$end margin]) * 1e12}]
                }
                set key [list $kind $name $edge [get_full_name $clock]]
                if {![dict exists $arcs $key] || [dict get $arcs $key] < $value} {
                    dict set arcs $key $value
                }
            }
        }
        unset_input_delay $port
    }
    sta::set_use_default_arrival_clock 0
    return $arcs
}

# Outputs
# Each output takes the latest arrival from each clock, measured against a
# zero output delay on that clock. The clocks are made asynchronous first,
# so that only paths launched by the output's own clock are timed, and
# ends under a max delay exception are left out, since such a bound hides
# the clock latency that the view includes.
proc output_arcs {arcs outputs} {
    set groups {}
    foreach clock [all_clocks] {
        lappend groups -group [list $clock]
    }
    if {[llength $groups] > 2} {
        set_clock_groups -asynchronous -name view_arcs {*}$groups
    }
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock -add_delay $outputs
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $port -path_delay max \
                -group_path_count 1000 -endpoint_path_count $::endpoint_ends]
            foreach end $ends {
                set clock [$end target_clk]
                if {$clock eq "NULL" || [$end is_path_delay]} {
                    continue
                }
                set value [expr {[$end data_arrival_time] * 1e12}]
                dict set arcs [list clock_to_output $name $edge [get_full_name $clock]] $value
            }
        }
    }
    return $arcs
}

# Data inputs, without the clock sources
proc data_inputs {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend inputs $port
        }
    }
    return $inputs
}

# Tables
proc write_arcs {arcs path} {
    set channel [open $path w]
    foreach key [lsort [dict keys $arcs]] {
        puts $channel [format "%s\t%.3f" [join $key \t] [dict get $arcs $key]]
    }
    close $channel
}

proc read_arcs {path} {
    set arcs [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
            close $channel
            error "$path: unreadable line: $line"
        }
        dict set arcs [lrange $fields 0 3] [lindex $fields 4]
    }
    close $channel
    return $arcs
}
