# Clock insertion at the top's clock pins, flat, in one mode and corner

set check_name clock_insertion
source tests/signoff/common.tcl

set mode [need_env MODE]
set corner [need_env CORNER]
set run_name [need_env RUN_NAME]
set report_file [need_env REPORT_FILE]
load_design flat $corner
read_mode_sdc qfm_top $mode $corner

# Sinks
# Register and SRAM clock pins, as the own clock check takes them. Each gets
# the top clock pin that it hangs from: its domain's pin in func, test_clk
# in shift.
set sinks [dict create]
set cell_domains [dict create]
set unclocked {}
proc add_sink {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend ::unclocked [get_full_name $pin]
        return
    }
    set domain [lindex [trace_clock $pin] 0]
    set source [expr {$::mode eq "shift" ? "test_clk" : $domain}]
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    dict set ::sinks [get_full_name $pin] [list $arrival $source $domain]
    dict set ::cell_domains $cell $domain
}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        add_sink $pin
    }
}
foreach name $macro_names {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name"] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            add_sink $pin
        }
    }
}
item sinks/$mode/$corner [expr {[llength $unclocked] == 0 && [dict size $sinks] > 0}] \
    "[dict size $sinks] sinks, without a clock: [lrange $unclocked 0 4]"

set report [open $report_file w]
puts $report "# run $run_name, mode $mode, corner $corner: late rising arrival in ps from the top's clock pin, with the SDC's derates"

# Insertion by clock pin
set pins [expr {$mode eq "func" ? {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk} : {test_clk}}]
foreach clock_pin $pins {
    set count 0
    set total 0.0
    set earliest {}
    set latest {}
    dict for {sink entry} $sinks {
        lassign $entry arrival source
        if {$source ne $clock_pin} {
            continue
        }
        incr count
        set total [expr {$total + $arrival}]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $sink]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $sink]
        }
    }
    item insertion/$mode/$corner/$clock_pin [expr {$count > 0}] "$count sinks"
    if {$count == 0} {
        continue
    }
    puts $report [format "insertion %s %d %.1f %.1f %.1f %s %s" $clock_pin $count \
        [lindex $earliest 0] [expr {$total / $count}] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
}

# Port budgets
# The SDC counts each port budget from the mean arrival at the registers on
# the clock's port paths, which mean_clock_arrival gives once the tree is built.
foreach clock_pin $pins {
    set mean [mean_clock_arrival $clock_pin]
    item ports/$mode/$corner/$clock_pin [expr {$mean > 0}] "mean arrival $mean"
    puts $report [format "ports %s %.1f" $clock_pin $mean]
}

# Partition clock pins
# A hierarchical pin has no arrival of its own, so the earliest cell behind
# it stands for it. That adds the partition's first stretch of wire.
foreach instance $partition_instances {
    foreach clock_pin {core_clk rx_clk} {
        set arrival {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock_pin]] {
            if {[get_property $pin direction] ne "input" || [$pin is_hierarchical]} {
                continue
            }
            set value [get_property $pin arrival_max_rise]
            if {[string is double -strict $value] && abs($value) < 1e6 && ($arrival eq "" || $value < $arrival)} {
                set arrival $value
            }
        }
        item partition/$mode/$corner/$instance/$clock_pin [expr {$arrival ne ""}] "arrival $arrival"
        if {$arrival ne ""} {
            puts $report [format "partition %s %s %.1f" $instance $clock_pin $arrival]
        }
    }
}

# Scan chain domains
# CHAINS lists each chain's flops as the scan trace found them.
if {[info exists ::env(CHAINS)]} {
    need_file $::env(CHAINS)
    set handle [open $::env(CHAINS)]
    set domains [dict create]
    set missing {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^#} $line] || $line eq ""} {
            continue
        }
        lassign [split $line \t] chain flop
        if {![dict exists $cell_domains $flop]} {
            lappend missing $flop
            continue
        }
        dict update domains $chain counts {
            dict incr counts [dict get $cell_domains $flop]
        }
    }
    close $handle
    item chains/$mode/$corner [expr {[llength $missing] == 0 && [dict size $domains] > 0}] \
        "[dict size $domains] chains, flops not found: [lrange $missing 0 4]"
    dict for {chain counts} $domains {
        set text {}
        dict for {domain count} $counts {
            lappend text $domain:$count
        }
        puts $report "chain $chain [join $text { }]"
    }
}

close $report
finish
