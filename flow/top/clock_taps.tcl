# Clock tree queries shared by the top's tree and shift stages

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_pin {iterm} {
    return [get_pins [iterm_name $iterm]]
}

proc iterm_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc pin_location {pin} {
    return [iterm_location [sta::sta_to_db_pin $pin]]
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc spread {pins} {
    set times [lsort -real [lmap pin $pins {arrival $pin}]]
    return [list [lindex $times 0] [lindex $times end]]
}

proc is_tree_cell {inst} {
    return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

# Loads at the end of the tree below an instance, through buffers and,
# unless told otherwise, clock gates
proc tree_loads {inst {through_gates 1}} {
    set loads {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [output_net $current]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_tree_cell $load] && ($through_gates || ![string match ICG* [[$load getMaster] getName]])} {
                lappend pending $load
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Flops that drive a macro's inputs, through at most a few gates
proc input_flops {macro} {
    set flops [dict create]
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        } elseif {$depth < 4 && ![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict values $flops]
}

# Clock pins of the top's own flops on a clock
proc top_register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Ungated tree nets above a set of clock pins, with the arrival at their drivers
# A net is ungated when no clock gate drives it or any net above it.
proc ungated_nets_above {clock_pins} {
    set found [dict create]
    foreach pin $clock_pins {
        set chain {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            lappend chain [list $net $driver]
            if {![is_tree_cell [$driver getInst]]} {
                break
            }
            set net [[input_iterm [$driver getInst]] getNet]
        }
        foreach link [lreverse $chain] {
            lassign $link net driver
            if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            if {![dict exists $found [$net getName]]} {
                dict set found [$net getName] [list $net [arrival [sta_pin $driver]] [iterm_location $driver]]
            }
        }
    }
    return $found
}

# Tree nets ranked by how near their arrival at a point comes to the target
# The wire from the net's driver is counted as an unbuffered line of
# 1.9e-3 ps/um2 (M5 clock wire). Nets beyond reach are left out, because a
# long wire loads the upper tree and shifts every branch below it.
proc ranked_tree_nets {clock_pins target location count reach} {
    set ranked {}
    dict for {name entry} [ungated_nets_above $clock_pins] {
        lassign $entry net time place
        set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
        if {$distance > $reach} {
            continue
        }
        set time [expr {$time + 1.9e-3 * $distance * $distance}]
        lappend ranked [list [expr {abs($time - $target) + 0.02 * $distance}] $net]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc nearest_tree_net {clock_pins target location reach} {
    set nets [ranked_tree_nets $clock_pins $target $location 1 $reach]
    if {![llength $nets]} {
        error "no ungated tree net within $reach um of $location"
    }
    return [lindex $nets 0]
}

proc report_clock_plan {file} {
    set handle [open $file w]
    foreach clock [all_clocks] {
        set pins [top_register_clock_pins [get_name $clock]]
        if {![llength $pins]} {
            continue
        }
        lassign [spread $pins] low high
        puts $handle [format "%-34s %7.1f %7.1f %7.1f" "registers [get_name $clock]" $low [mean_arrival $pins] $high]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pins {}
        foreach load [tree_loads $inst] {
            if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                lappend pins [sta_pin $load]
            }
        }
        if {[llength $pins]} {
            lassign [spread $pins] low high
            puts $handle [format "%-34s %7.1f %7.1f %7.1f" "gated [$inst getName]" $low [mean_arrival $pins] $high]
        }
    }
    foreach pin [get_pins {u_port*/core_clk u_port*/rx_clk}] {
        puts $handle [format "%-34s %7.1f" [get_full_name $pin] [arrival $pin]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_names} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                    puts $handle [format "%-34s %7.1f" [iterm_name $iterm] [arrival [sta_pin $iterm]]]
                }
            }
        }
    }
    close $handle
}

# The rx clocks reach no register of the top, only the partitions' pins,
# and the common report cannot average an empty latency list, so they are
# reported as ideal clocks. This changes the report, not the database.
proc ideal_unregistered_clocks {} {
    foreach clock [all_clocks] {
        if {![llength [top_register_clock_pins [get_name $clock]]]} {
            unset_propagated_clock $clock
        }
    }
}
