# Stage figures: slack per clock, size, flavours, clock trees

set block [ord::get_db_block]
set stage $::env(STAGE)

# A routed stage extracts its own parasitics before it sources this file.
if {![info exists parasitics]} {
    set parasitics placement
}
if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
}

# Slack per capture clock
# Paths under set_max_delay are kept apart, since they are bounds on
# crossings rather than clock-to-clock timing.
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
        set group max_delay
    } elseif {[$path_end target_clk] ne "NULL"} {
        set group [get_name [$path_end target_clk]]
    } else {
        set group unclocked
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set failing $group 0
    }
    if {$slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
    if {$slack < 0} {
        dict incr failing $group
        dict set total $group [expr {[dict get $total $group] + $slack}]
    }
}

# Hold slack per capture clock
set hold_worst [dict create]
set hold_failing [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end target_clk] eq "NULL"} {
        continue
    }
    set group [get_name [$path_end target_clk]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $hold_worst $group]} {
        dict set hold_worst $group $slack
        dict set hold_failing $group 0
    }
    if {$slack < [dict get $hold_worst $group]} {
        dict set hold_worst $group $slack
    }
    if {$slack < 0} {
        dict incr hold_failing $group
    }
}

# Size and flavours
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set cells 0
set area 0.0
set physical_area 0.0
set flavour_count [dict create]
set buffers 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set physical_area [expr {$physical_area + $cell_area}]
        continue
    }
    set physical_area [expr {$physical_area + $cell_area}]
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavour_count $flavour
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $cell_area}]
    }
}

set handle [open $reports/${stage}_figures.rpt w]
puts $handle [format "%-12s %10s %10s %8s" group wns_ps tns_ps failing]
foreach group [lsort [dict keys $worst]] {
    puts $handle [format "%-12s %10.1f %10.1f %8d" $group [dict get $worst $group] \
        [dict get $total $group] [dict get $failing $group]]
}
puts $handle ""
puts $handle [format "%-12s %10s %8s" group hold_ps failing]
foreach group [lsort [dict keys $hold_worst]] {
    puts $handle [format "%-12s %10.1f %8d" $group [dict get $hold_worst $group] [dict get $hold_failing $group]]
}
puts $handle ""
puts $handle [format "%-22s %10d" cells $cells]
puts $handle [format "%-22s %10d" buffers $buffers]
puts $handle [format "%-22s %10d" hold_buffers $hold_buffers]
puts $handle [format "%-22s %10.1f %6.1f%%" hold_buffer_area_um2 $hold_area [expr {100.0 * $hold_area / $area}]]
puts $handle [format "%-22s %10.1f" cell_area_um2 $area]
puts $handle [format "%-22s %10.1f" core_area_um2 $core_area]
puts $handle [format "%-22s %10.1f" utilization_pct [expr {100.0 * $physical_area / $core_area}]]
foreach flavour [lsort [dict keys $flavour_count]] {
    set count [dict get $flavour_count $flavour]
    puts $handle [format "%-22s %10d %6.1f%%" cells_$flavour $count [expr {100.0 * $count / $cells}]]
}

# Clock trees
# Latency is the late arrival at each register's clock pin, taken at the
# slow corner, so the spread is the skew that setup sees.
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        continue
    }
    set name [get_name $clock]
    set latencies [lmap pin [all_registers -clock $name -clock_pins] {get_property $pin arrival_max_rise}]
    if {[llength $latencies] == 0} {
        puts $handle [format "%-22s no registers of this level" latency_${name}_ps]
        continue
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $handle [format "%-22s %6.1f %6.1f %6.1f  skew %5.1f" latency_${name}_ps \
        [lindex $latencies 0] $mean [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
close $handle

# Supply pins
# A cell added after the last global_connect floats, and pdngen's own check
# does not look at cell pins, so every stage that adds cells is held to this.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are not connected"
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
report_design_area > $reports/${stage}_area.rpt
if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    report_clock_latency > $reports/${stage}_clock_latency.rpt
    report_clock_skew -setup > $reports/${stage}_clock_skew.rpt
    report_clock_skew -hold >> $reports/${stage}_clock_skew.rpt
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
}
