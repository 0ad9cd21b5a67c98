# Slew repair on the routed top, at extracted wires
#
# The repair rounds (flow/top/eco.tcl) size new nets on estimated wires, and
# the routed wire can be far slower. In run clean-make-signoff the func
# round's repeater wire11239 reached u_port2/rst_rx_n over 94 um of M3, and
# the extracted slew there was 281 ps at SS against the view's 200 ps. With
# the driver swapped to BUFx4f, BUFx6f and BUFx12f the slew read 234, 219 and
# 204 ps: the wire's resistance sets it, not the driver. In run
# second-make-signoff the func round's clone11573 sat at the end of a wire
# that gave it 345 ps of slew against 320 and took 240 ps with the cell, on
# the worst setup path (-22.6 ps), 199 um from its driver. So a load pin over
# its limit gets a chain of repeaters along the line from its driver, at
# most slew_mend_step apart and the last beside the pin, which divides the
# wire's delay; a wire's delay grows with the square of its length. On the
# estimate of the new wires at clone11573, BUFx4f every 40 um took that
# path to -39.9 ps, BUFx6f every 60 um to -7.0 ps, BUFx12f every 70 um to
# +9.5 ps and every 100 um to +13.3 ps. A driver pin over its limit, or a
# load pin within slew_mend_near of its driver, gets a larger buffer instead
# where its driver is one.

set ::slew_mend_cell BUFx12f_ASAP7_75t_L
set ::slew_mend_step 100.0
set ::slew_mend_near 20.0
set ::slew_mend_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# Pins over their slew limit, as {pin limit slew} from the checker's report.
# A line of the report that is not understood stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
            lappend found [list $name $limit $slew]
        } else {
            error "slew mend: unparsed line in the slew report: $line"
        }
    }
    return $found
}

# The next larger buffer of the same flavour, or "" at the largest.
proc larger_buffer {master} {
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size flavour]} {
        return ""
    }
    set index [lsearch -exact $::slew_mend_sizes $size]
    if {$index < 0 || $index == [llength $::slew_mend_sizes] - 1} {
        return ""
    }
    return [lindex $::slew_mend_sizes [expr {$index + 1}]]$flavour
}

# A chain of repeaters in front of a load pin, from the pin back towards its
# driver at (x0, y0): the first beside the pin, the others splitting the
# line into equal parts of at most slew_mend_step. Returns the input pin of
# the chain's first repeater.
proc repeat_to_load {pin x0 y0 x1 y1 length} {
    set block [ord::get_db_block]
    set count [expr {max(1, int(ceil($length / $::slew_mend_step)))}]
    set load $pin
    set ::last_chain {}
    for {set step 0} {$step < $count} {incr step} {
        set share [expr {1.0 - double($step) / $count}]
        if {$step == 0} {
            set location [list $x1 $y1]
        } else {
            set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        while {[$block findInst slew_load_$::slew_mend_index] ne "NULL"} {
            incr ::slew_mend_index
        }
        set buffer [insert_buffer -buffer_cell $::slew_mend_cell -net [get_nets -of_objects $load] \
            -load_pins $load -location $location -buffer_name slew_load_$::slew_mend_index \
            -net_name slew_load_net_$::slew_mend_index]
        estimate_around $buffer
        lappend ::last_chain [get_full_name $buffer]
        set load [get_pins [get_full_name $buffer]/A]
        incr ::slew_mend_index
    }
    return $load
}
set ::slew_mend_index 0

# Takes the chain that repeat_to_load last built out again, and puts the
# load pin back on its driver's net.
proc remove_last_chain {pin} {
    set block [ord::get_db_block]
    set first [$block findInst [lindex $::last_chain end]]
    set driver_net [[$first findITerm A] getNet]
    set load [sta::sta_to_db_pin $pin]
    $load disconnect
    foreach name $::last_chain {
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    $load connect $driver_net
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    set ::last_chain {}
}

# Mends every slew miss of this session's mode. Returns the number of pins
# that were left over their limit, by the estimate of the new wires.
proc mend_slew {} {
    set left 0
    foreach miss [slew_violators] {
        lassign $miss name limit slew
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            puts "slew mend: $name is a port, left at $slew ps against $limit ps"
            incr left
            continue
        }
        set pin [lindex $pins 0]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set length 0.0
        if {[get_property $pin direction] eq "input" && [llength $driver] == 1} {
            lassign [pin_location $driver] x0 y0
            lassign [pin_location $pin] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$length > $::slew_mend_near} {
            set load [repeat_to_load $pin $x0 $y0 $x1 $y1 $length]
            set count [expr {max(1, int(ceil($length / $::slew_mend_step)))}]
            set after [get_property $pin slew_max]
            set input [get_property $load slew_max]
            puts [format "slew mend: %s %.1f -> %.1f ps against %.1f ps, %.0f um from its driver, %d repeaters, the first's input at %.1f ps" \
                $name $slew $after $limit $length $count $input]
            if {$after > $limit} {
                incr left
            }
        } else {
            if {[get_property $pin direction] eq "input"} {
                if {[llength $driver] != 1 || [get_property $driver is_port]} {
                    puts "slew mend: $name has no driver cell to upsize, left at $slew ps against $limit ps"
                    incr left
                    continue
                }
                set inst [get_cells -of_objects $driver]
            } else {
                set inst [get_cells -of_objects $pin]
            }
            set master [get_property $inst ref_name]
            set after $slew
            while {$after > $limit} {
                set larger [larger_buffer $master]
                if {$larger eq ""} {
                    break
                }
                replace_cell $inst $larger
                set master $larger
                # A larger driver leaves the wire as it is, so a routed net
                # keeps its extracted parasitics. The estimator is run only
                # on a net without a port: on scan_out[11], driven by a scan
                # output buffer, it stopped the session with signal 11 in
                # computeAverageCutResistance.
                if {![llength [get_ports -quiet -of_objects $net]]} {
                    est::estimate_parasitic_net $net
                }
                set after [get_property $pin slew_max]
            }
            puts [format "slew mend: %s (%s) %.1f -> %.1f ps against %.1f ps" $name $master $slew $after $limit]
            if {$after > $limit} {
                incr left
            }
        }
    }
    return $left
}

# Long wires on setup paths
# A routed wire that is slow without breaking its slew limit stays on the
# setup path. In run second-make-signoff the shift round's repeater
# wire11803 (BUFx2) drove 25 fF towards clone11573, which then took 181 ps
# with its wire, and func setup after the first touch-up round was -27.4 ps
# on 55 endpoints. So in the func session every path under the setup margin
# is read, and each load pin whose wire takes more than setup_wire_delay ps
# at SS and lies more than slew_mend_near from its driver gets the same
# chain of repeaters as a slew miss. Returns the number of pins mended.
set ::setup_wire_delay 30.0
proc mend_setup_wires {setup_margin} {
    set loads [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "input" && ![get_property $pin is_port]
                && [get_property [lindex $previous 0] direction] eq "output"} {
                set delay [expr {$arrival - [lindex $previous 1]}]
                if {$delay > $::setup_wire_delay} {
                    dict set loads [get_full_name $pin] [list [get_full_name [lindex $previous 0]] $delay]
                }
            }
            set previous [list $pin $arrival]
        }
    }
    # The slowest wires first; a pin that meets the margin by then is left,
    # and a chain that does not raise the pin's slack comes out again.
    set order [lsort -real -decreasing -index 1 [lmap {name entry} $loads {list $name [lindex $entry 1]}]]
    set mended 0
    foreach item $order {
        set name [lindex $item 0]
        lassign [dict get $loads $name] driver_name delay
        set pin [get_pins $name]
        set driver [get_pins -quiet $driver_name]
        if {![llength $driver]} {
            puts [format "setup mend: %s wire %.1f ps from the port %s, left" $name $delay $driver_name]
            continue
        }
        set before [pin_slack $pin max]
        if {$before eq "" || $before >= $setup_margin} {
            continue
        }
        lassign [pin_location $driver] x0 y0
        lassign [pin_location $pin] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length <= $::slew_mend_near} {
            puts [format "setup mend: %s wire %.1f ps, %.0f um from %s, left" $name $delay $length $driver_name]
            continue
        }
        repeat_to_load $pin $x0 $y0 $x1 $y1 $length
        set after [pin_slack $pin max]
        if {$after eq "" || $after <= $before} {
            remove_last_chain $pin
            puts [format "setup mend: %s wire %.1f ps, %.0f um from %s, setup %.1f ps, no gain from repeaters" \
                $name $delay $length $driver_name $before]
            continue
        }
        # A small buffer driving the chain is sized up while that helps.
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        set sized $master
        while {[set larger [larger_buffer $sized]] ne "" && [lsearch -exact $::slew_mend_sizes [lindex [split $larger _] 0]] <= 3} {
            replace_cell $inst $larger
            est::estimate_parasitic_net [get_nets -of_objects $driver]
            set upsized [pin_slack $pin max]
            if {$upsized eq "" || $upsized <= $after} {
                replace_cell $inst $sized
                est::estimate_parasitic_net [get_nets -of_objects $driver]
                break
            }
            set sized $larger
            set after $upsized
        }
        puts [format "setup mend: %s wire %.1f ps, %.0f um from %s, setup %.1f -> %.1f ps with %d repeaters, driver %s" \
            $name $delay $length $driver_name $before $after [llength $::last_chain] $sized]
        incr mended
    }
    return $mended
}
