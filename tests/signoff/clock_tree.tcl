# Clock insertion and skew, through the hierarchy or on one level

set check_name clock_tree
source tests/signoff/common.tcl

set scope flat
if {[info exists ::env(SCOPE)]} {
    set scope $::env(SCOPE)
}

if {![info exists ::env(SESSION)]} {
    set sessions {}
    foreach corner {SS FF} {
        foreach mode {func shift} {
            lappend sessions [dict create SCOPE $scope MODE $mode CORNER $corner]
        }
    }
    run_sessions [expr {[info exists ::env(ODB)] ? "openroad" : "sta"}] $sessions
}

set mode $::env(MODE)
set corner $::env(CORNER)
set check_name clock_tree/$scope/$mode/$corner
load_design $scope $corner
read_mode_sdc [expr {$scope eq "qfm_port" ? "qfm_port" : "qfm_top"}] $mode $corner

# Limits in ps
set insertion_limit 595.0
set partition_insertion_limit 350.0
set block_skew_limit 100.0
set level_skew_limit 80.0

# Sinks
# Register clock pins and SRAM clock pins. Clock gates pass the clock on and
# are no sinks.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach name $macro_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# Arrivals
# Late arrival of the rising edge at each sink, in ps. Inside a partition the
# insertion counts from the top's driver of the partition pin, or from the
# pin itself, without the source latency that the partition's shift SDC
# gives for the top's variation.
set unclocked {}
set arrivals [dict create]
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    lassign [trace_clock $pin] domain boundary
    set inside ""
    if {$boundary ne ""} {
        set inside [expr {$arrival - [get_property $boundary arrival_max_rise]}]
    } elseif {$scope eq "qfm_port"} {
        set root [sta::get_port_pin [get_ports $domain]]
        set inside [expr {$arrival - [get_property $root arrival_max_rise]}]
    }
    dict set arrivals $name [list $arrival [partition_of $name] $domain $inside]
}

# Reporting
# SS is judged and FF is reported.
proc judge {name value limit detail} {
    if {$::corner eq "SS"} {
        item $name [expr {$value <= $limit}] [format "%.1f ps (limit %.0f), %s" $value $limit $detail]
    } else {
        info_line $name [format "%.1f ps, %s" $value $detail]
    }
}

proc select {level domain} {
    set chosen {}
    dict for {name entry} $::arrivals {
        lassign $entry arrival sink_level sink_domain inside
        if {($level eq "*" || $level eq $sink_level) && ($domain eq "*" || $domain eq $sink_domain)} {
            dict set chosen $name $entry
        }
    }
    return $chosen
}

proc spread {entries field} {
    set low ""
    set high ""
    dict for {name entry} $entries {
        set value [lindex $entry $field]
        if {$value eq ""} {
            continue
        }
        if {$low eq "" || $value < [lindex $low 0]} {
            set low [list $value $name]
        }
        if {$high eq "" || $value > [lindex $high 0]} {
            set high [list $value $name]
        }
    }
    return [list $low $high]
}

proc insertion {name entries field limit} {
    lassign [spread $entries $field] low high
    if {$high eq ""} {
        item $name 0 "no sink"
        return
    }
    judge $name [lindex $high 0] $limit "latest [lindex $high 1] over [dict size $entries] sinks"
}

proc skew {name entries limit} {
    lassign [spread $entries 0] low high
    if {$high eq ""} {
        item $name 0 "no sink"
        return
    }
    set value [expr {[lindex $high 0] - [lindex $low 0]}]
    judge $name $value $limit [format "%d sinks from %.1f ps at %s to %.1f ps at %s" \
        [dict size $entries] [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
}

set prefix $mode/$corner
item sinks/$prefix [expr {[llength $unclocked] == 0 && [dict size $arrivals] > 0}] \
    "[dict size $arrivals] clocked sinks, without a clock: [lrange $unclocked 0 4]"

# In functional mode only the core domain spans the levels. In shift every
# sink runs on test_clk and the limits cover all of them.
set spanning [expr {$mode eq "func" ? "core_clk" : "*"}]

switch $scope {
    flat {
        insertion insertion/$prefix/core_clk [select * core_clk] 0 $insertion_limit
        foreach instance $partition_instances {
            insertion insertion/$prefix/$instance/core_clk [select $instance core_clk] 3 $partition_insertion_limit
        }
        skew skew/$prefix/block [select * $spanning] $block_skew_limit
        foreach level [concat top $partition_instances] {
            skew skew/$prefix/$level [select $level $spanning] $level_skew_limit
        }
        foreach domain {rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk} {
            skew skew/$prefix/$domain [select * $domain] $level_skew_limit
        }
    }
    qfm_port {
        insertion insertion/$prefix/core_clk [select * core_clk] 3 $partition_insertion_limit
        lassign [spread [select * rx_clk] 3] low high
        info_line insertion/$prefix/rx_clk [format "%.1f ps at %s" [lindex $high 0] [lindex $high 1]]
        foreach domain {core_clk rx_clk} {
            skew skew/$prefix/$domain [select * $domain] $level_skew_limit
        }
        if {$mode eq "shift"} {
            skew skew/$prefix/level [select * *] $level_skew_limit
        }
    }
    qfm_top {
        lassign [spread [select * core_clk] 0] low high
        info_line insertion/$prefix/core_clk [format "%.1f ps at %s (the top's own share)" [lindex $high 0] [lindex $high 1]]
        skew skew/$prefix/top [select * $spanning] $level_skew_limit
        foreach domain {rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk} {
            set entries [select * $domain]
            if {[dict size $entries]} {
                skew skew/$prefix/$domain $entries $level_skew_limit
            }
        }
    }
}

finish
