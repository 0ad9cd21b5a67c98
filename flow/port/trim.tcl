# Removal of spare hold buffers from the routed port partition, one mode a run

# Constraints after parasitics
# As in the ECO rounds, the SDC is read only once the routed parasitics are
# in, so that at_mean_arrival picks its reference pins from the routed trees.
set mode_sdc $::env(SDC)
unset ::env(SDC)
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/parasitics.tcl
source flow/port/eco_route.tcl
set block [ord::get_db_block]

# The estimator runs once before the routed parasitics replace its figures,
# because est::estimate_parasitic_net crashes in a session where it never ran.
estimate_parasitics -placement
read_routed $::env(SPEF_IN)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
regexp {_([a-z]+)\.sdc$} $mode_sdc -> mode

# Slack before the trim
foreach corner $corners {
    set scene [get_scenes $corner]
    puts [format "trim before: %s %s hold %.1f ps, setup %.1f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
}
set setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Cell areas
# Standard-cell area leaves out taps, as the budget check does. The
# database has no fill yet.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [regexp {^(TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "trim before: hold buffers %.1f um2 of %.1f um2, %.2f%%" $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]

# Candidates
# Hold buffers are told by name and cell, as the budget check tells them.
# The second run takes only the buffers that the first run's mode let go,
# with the hold slack that each left there.
set earlier [dict create]
set names {}
if {[info exists ::env(TRIM_LIST_IN)]} {
    set handle [open $::env(TRIM_LIST_IN)]
    while {[gets $handle line] >= 0} {
        lassign $line name master area loads slacks
        dict set earlier $name $slacks
        lappend names $name
    }
    close $handle
} else {
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Input net, output net and driver of a buffer as they are now. A buffer
# taken out hands its loads to its input net, so a neighbour in its chain
# has a new input net and driver after it.
proc buffer_nets {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set driver ""
    if {$in_net ne "NULL"} {
        foreach iterm [$in_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [get_pins [iterm_name $iterm]]
            }
        }
        foreach bterm [$in_net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [get_ports [$bterm getName]]
            }
        }
    }
    return [list $in_net $out_net $driver]
}

# A buffer that drives a port or nothing, sits on a special net or has no
# driver stays.
set candidates [dict create]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    lassign [buffer_nets $inst] in_net out_net driver
    if {$in_net eq "NULL" || $out_net eq "NULL" || $driver eq "" || [$in_net isSpecial] || [$out_net isSpecial]
        || [llength [$out_net getBTerms]] || [llength [$out_net getITerms]] < 2} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    dict set candidates $name [list $inst $area]
}
puts "trim: [dict size $candidates] candidates of [llength $names] hold buffers"

# Hold slack (ps) that a buffer would leave behind it once taken out: at
# each corner, its output's slack less its own delay on the same path, or
# "" where no hold path passes it. The slack query comes first, since it
# brings the required times at the pin up to date and the path iterator
# does not.
proc slack_without {name} {
    set output [get_pins $name/Y]
    if {abs([get_property $output slack_min]) > 1e6} {
        return ""
    }
    set input_arrivals [dict create]
    set vertex [lindex [[get_pins $name/A] vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            dict set input_arrivals [lindex [$path tag] 0] [$path arrival]
        }
        $paths finish
    }
    set worst ""
    set vertex [lindex [$output vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [lindex [$path tag] 0]
            set slack [$path slack]
            if {abs($slack) > 1e-6 || ![dict exists $input_arrivals $tag]} {
                continue
            }
            set left [expr {($slack - [$path arrival] + [dict get $input_arrivals $tag]) * 1e12}]
            if {$worst eq "" || $left < $worst} {
                set worst $left
            }
        }
        $paths finish
    }
    return $worst
}

# Worst slack (ps) over the pins, or "" where none is timed
proc worst_slack {pins min_max} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$min_max]
        if {abs($slack) > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The loads move to the buffer's input net, and the buffer stays in place,
# unconnected, until the trim is over, so that a buffer put back finds its
# output net and that net's wires as they were. Returns the input net, the
# driver and the loads.
proc take_out {name} {
    set inst [lindex [dict get $::candidates $name] 0]
    lassign [buffer_nets $inst] in_net out_net driver
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    [$inst findITerm A] disconnect
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [iterm_name [lindex $loads 0]]]]
    return [list $in_net $driver $loads]
}

proc put_back {name taken} {
    set inst [lindex [dict get $::candidates $name] 0]
    lassign $taken in_net driver loads
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
    }
    [$inst findITerm A] connect $in_net
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/A]]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/Y]]
}

if {[info exists ::env(ODB_OUT)]} {
    eco_snapshot
    global_route -start_incremental
}

# Greedy removal
# Each batch takes the buffers that would leave the most hold slack behind
# them, in both modes once the first run's figure is known, never two that
# drive one another, and only as much area as the target still wants. The
# design is then timed again. A buffer goes back where a pin it drove falls
# under the hold limit, or its driver or a load pin falls under the setup
# slack that the stage started from. One that went back is tried again only
# alone, since the partner that took its slack may be gone by then. More
# slew or capacitance misses put the whole batch back and make the batches
# smaller.
set hold_limit [expr {$::env(HOLD_MARGIN) + $::env(TRIM_MARGIN)}]
set target ""
if {[info exists ::env(TRIM_TARGET)]} {
    set target [expr {$::env(TRIM_TARGET) / 100.0}]
}
set batch_size 64
set removed [dict create]
set failed [dict create]
set rejected [dict create]
set removed_area 0.0
set batches 0
while 1 {
    set wanted 1e6
    if {$target ne ""} {
        set wanted [expr {($hold_area - $removed_area - $target * ($cell_area - $removed_area)) / (1.0 - $target)}]
        if {$wanted <= 0} {
            break
        }
    }

    # Ranking
    set ranked {}
    dict for {name candidate} $candidates {
        if {[dict exists $removed $name] || [dict exists $rejected $name]} {
            continue
        }
        set slack [slack_without $name]
        if {$slack ne "" && $slack < $hold_limit} {
            continue
        }
        set rank [expr {$slack eq "" ? 1e6 : $slack}]
        if {[dict exists $earlier $name]} {
            dict for {other_mode other_slack} [dict get $earlier $name] {
                if {$other_slack ne ""} {
                    set rank [expr {min($rank, $other_slack)}]
                }
            }
        }
        lappend ranked [list $name $rank]
    }
    if {![llength $ranked]} {
        break
    }

    # Batch
    set batch {}
    set near [dict create]
    set batch_area 0.0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set name [lindex $entry 0]
        if {[llength $batch] >= $batch_size || $batch_area >= $wanted} {
            break
        }
        if {[dict exists $near $name]} {
            continue
        }
        if {[dict exists $failed $name]} {
            if {![llength $batch]} {
                lappend batch $name
                break
            }
            continue
        }
        lassign [dict get $candidates $name] inst area
        lassign [buffer_nets $inst] in_net out_net
        lappend batch $name
        set batch_area [expr {$batch_area + $area}]
        dict set near $name 1
        foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
            dict set near [[$iterm getInst] getName] 1
        }
    }
    incr batches

    # Trial
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    set taken [dict create]
    foreach name $batch {
        dict set taken $name [take_out $name]
    }
    if {[sta::max_slew_violation_count] > $slew_misses || [sta::max_capacitance_violation_count] > $cap_misses} {
        dict for {name record} $taken {
            put_back $name $record
        }
        if {[llength $batch] == 1} {
            dict set rejected $name slew
        }
        set batch_size [expr {max(1, [llength $batch] / 4)}]
        puts "trim: batch $batches of [llength $batch] raised slew or capacitance misses and went back"
        continue
    }
    set back {}
    dict for {name record} $taken {
        lassign $record in_net driver loads
        set load_pins [lmap iterm $loads {get_pins [iterm_name $iterm]}]
        set hold [worst_slack $load_pins min]
        set setup [worst_slack [concat [list $driver] $load_pins] max]
        if {($hold ne "" && $hold < $hold_limit) || ($setup ne "" && $setup < $setup_floor)} {
            lappend back $name
        } else {
            dict set removed $name [list $loads $hold]
            set removed_area [expr {$removed_area + [lindex [dict get $candidates $name] 1]}]
        }
    }
    foreach name $back {
        put_back $name [dict get $taken $name]
        if {[dict exists $failed $name]} {
            dict set rejected $name slack
        } else {
            dict set failed $name 1
        }
    }
    puts [format "trim: batch %d took out %d of %d buffers, %.1f um2 in all, %.2f%% of the cell area" \
        $batches [expr {[llength $batch] - [llength $back]}] [llength $batch] $removed_area \
        [expr {100.0 * ($hold_area - $removed_area) / ($cell_area - $removed_area)}]]
}

# Slack after the trim
foreach corner $corners {
    set scene [get_scenes $corner]
    puts [format "trim after: %s %s hold %.1f ps, setup %.1f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
}
puts [format "trim: %d hold buffers out (%.1f um2), %d put back for good, hold buffers %.2f%% of %.1f um2" \
    [dict size $removed] $removed_area [dict size $rejected] \
    [expr {100.0 * ($hold_area - $removed_area) / ($cell_area - $removed_area)}] [expr {$cell_area - $removed_area}]]

# Buffers taken out, with their former loads and the hold slack left there
# A load that is itself a buffer taken out later stands for that buffer's
# own loads, since its pin goes with it.
proc final_loads {name} {
    set pins {}
    foreach iterm [lindex [dict get $::removed $name] 0] {
        set load [[$iterm getInst] getName]
        if {[dict exists $::removed $load]} {
            lappend pins {*}[final_loads $load]
        } else {
            lappend pins [iterm_name $iterm]
        }
    }
    return $pins
}

set handle [open $::env(TRIM_LIST_OUT) w]
dict for {name entry} $removed {
    lassign [dict get $candidates $name] inst area
    set slacks [dict create]
    if {[dict exists $earlier $name]} {
        set slacks [dict get $earlier $name]
    }
    dict set slacks $mode [lindex $entry 1]
    puts $handle [list $name [[$inst getMaster] getName] [format %.5f $area] [final_loads $name] $slacks]
}
close $handle

# Removal and routing
if {[info exists ::env(ODB_OUT)]} {
    if {[dict size $removed]} {
        dict for {name entry} $removed {
            set inst [lindex [dict get $candidates $name] 0]
            set out_net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
        }
        eco_legalize_and_route $reports $::env(ODB_OUT) $::env(SPEF_OUT)
    } else {
        file copy -force $::env(ODB_IN) $::env(ODB_OUT)
        file copy -force $::env(SPEF_IN) $::env(SPEF_OUT)
    }
}
