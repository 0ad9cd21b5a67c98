# Hold repair across the two modes of the top's ECO
#
# Each ECO round loads one mode's constraints, so the shift round cannot see
# the func setup slack that its hold buffers use up. In run top-third-gds it
# put an HB4xp67 (105.5 ps at SS) at the ev_tready input for an 11.5 ps shift
# hold miss at the event FIFO SRAM's ren_in, and 14 func endpoints behind that
# input then missed setup by up to 79.8 ps. Here the func round writes its
# setup slack at every signal pin, the shift round keeps its hold repair off
# the nets that func needs, and a miss that is left is mended by a delay cell
# at the load pin itself, where only that endpoint's func path pays for it.

# Cells in order of delay: a small buffer for the last few picoseconds, then
# the delay cells, whose RVT ones give the most delay for their area.
set ::hold_mend_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The nets on both sides of a delay cell get estimated parasitics; the rest
# keep the extracted ones.
proc estimate_around {buffer} {
    foreach pin_name {A Y} {
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $buffer]/$pin_name]]
    }
}

# Slack (ps) of a pin or port, or "" where the pin is not timed.
proc pin_slack {pin min_max} {
    set value [get_property $pin slack_$min_max]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Every timed signal pin of the database and every input port, with its
# setup slack in this session's mode, below the limit (ps).
proc write_setup_slack {file limit} {
    set out [open $file w]
    puts $out "# setup slack (ps) of every signal pin and input port under $limit ps, written by flow/top/hold_mend.tcl"
    set count 0
    foreach port [all_inputs] {
        set slack [pin_slack $port max]
        if {$slack ne "" && $slack < $limit} {
            puts $out "[get_full_name $port] $slack"
            incr count
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [get_pins [iterm_name $iterm]]
            set slack [pin_slack $pin max]
            if {$slack ne "" && $slack < $limit} {
                puts $out "[get_full_name $pin] $slack"
                incr count
            }
        }
    }
    close $out
    puts "hold mend: setup slack of $count pins under $limit ps written to $file"
}

proc read_setup_slack {file} {
    set slacks [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            close $in
            error "hold mend: line not understood in $file: $line"
        }
        dict set slacks {*}$line
    }
    close $in
    if {![dict size $slacks]} {
        error "hold mend: no pins in $file"
    }
    return $slacks
}

# The nets whose drivers have less than guard ps of func setup slack are
# made dont_touch, so that hold repair in this session buffers none of them.
proc guard_setup_nets {slacks guard} {
    set block [ord::get_db_block]
    set guarded {}
    dict for {name slack} $slacks {
        if {$slack >= $guard} {
            continue
        }
        set net NULL
        if {[string first / $name] < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
                set net [$bterm getNet]
            }
        } else {
            set inst [$block findInst [file dirname $name]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [file tail $name]]
                if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend guarded $net
        }
    }
    puts "hold mend: [llength $guarded] nets with less than $guard ps of func setup slack kept from hold repair"
    return $guarded
}

proc release_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# One delay cell in front of a load pin: the smallest in hold_mend_cells that
# brings hold to the margin, or the largest that keeps setup_margin of the
# given func setup slack. The cell's delay at the slow corner is read from
# the change of this session's setup slack at the pin. Returns the cell, its
# delay and the hold slack after it, or nothing where no cell fits.
proc add_delay_cell {pin hold_margin setup_margin func_before index} {
    set block [ord::get_db_block]
    set setup_before [pin_slack $pin max]
    set buffer [insert_buffer -buffer_cell [lindex $::hold_mend_cells 0] -net [get_nets -of_objects $pin] \
        -load_pins $pin -location [pin_location $pin] -buffer_name hold_load_$index -net_name hold_load_net_$index]
    set cell_index 0
    set kept ""
    while 1 {
        estimate_around $buffer
        set hold_after [pin_slack $pin min]
        set setup_after [pin_slack $pin max]
        if {$setup_before ne "" && $setup_after ne ""} {
            set delay [expr {$setup_before - $setup_after}]
        } else {
            # Not timed for setup in this mode: the largest cell's delay.
            set delay 120.0
        }
        if {$func_before - $delay < $setup_margin} {
            if {$kept ne ""} {
                replace_cell $buffer $kept
                estimate_around $buffer
                set hold_after [pin_slack $pin min]
            }
            break
        }
        set kept [lindex $::hold_mend_cells $cell_index]
        set kept_delay $delay
        if {$hold_after >= $hold_margin || $cell_index == [llength $::hold_mend_cells] - 1} {
            break
        }
        incr cell_index
        replace_cell $buffer [lindex $::hold_mend_cells $cell_index]
    }
    if {$kept eq ""} {
        # Not even the smallest cell fits: it comes out again.
        set db_buffer [$block findInst [get_full_name $buffer]]
        set in_net [[$db_buffer findITerm A] getNet]
        set load [sta::sta_to_db_pin $pin]
        set out_net [$load getNet]
        $load disconnect
        $load connect $in_net
        odb::dbInst_destroy $db_buffer
        odb::dbNet_destroy $out_net
        est::estimate_parasitic_net [get_nets -of_objects $pin]
        return {}
    }
    return [list $kept $kept_delay $hold_after]
}

# Hold misses left after repair_timing get delay cells at their load pins,
# up to cells_max a pin, as long as the endpoint keeps setup_margin of func
# setup slack. In the func session that slack is read here; in the shift
# session it comes from func_slacks, where a pin that is not listed has at
# least the listed limit.
proc mend_hold_at_loads {hold_margin setup_margin func_slacks limit {cells_max 3}} {
    set block [ord::get_db_block]
    # The paths are read first, since an edit leaves them stale.
    set names {}
    set left 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            puts "hold mend: [get_full_name $pin] is a port, left at [format %.1f [get_property $path slack]] ps"
            incr left
            continue
        }
        lappend names [get_full_name $pin]
    }
    set mended 0
    set index 0
    foreach name $names {
        set pin [get_pins $name]
        set hold_before [pin_slack $pin min]
        if {$hold_before eq "" || $hold_before >= $hold_margin} {
            continue
        }
        if {$func_slacks eq "session"} {
            set func_before [pin_slack $pin max]
        } elseif {[dict exists $func_slacks $name]} {
            set func_before [dict get $func_slacks $name]
        } else {
            set func_before $limit
        }
        if {$func_before eq "" || $func_before > $limit} {
            set func_before $limit
        }
        set func_left $func_before
        set hold $hold_before
        set cells {}
        while {$hold < $hold_margin && [llength $cells] < $cells_max} {
            while {[$block findInst hold_load_$index] ne "NULL"} {
                incr index
            }
            set added [add_delay_cell $pin $hold_margin $setup_margin $func_left $index]
            if {![llength $added]} {
                break
            }
            lassign $added cell delay hold
            lappend cells $cell
            set func_left [expr {$func_left - $delay}]
        }
        if {[llength $cells]} {
            incr mended
            puts [format "hold mend: %s %s, hold %.1f -> %.1f ps, func setup %.1f -> %.1f ps" \
                $name [join $cells " + "] $hold_before $hold $func_before $func_left]
        } else {
            puts [format "hold mend: %s left at %.1f ps, its func setup slack of %.1f ps takes no delay cell" \
                $name $hold_before $func_before]
        }
        if {$hold < $hold_margin} {
            incr left
        }
    }
    puts "hold mend: $mended load pins given delay cells, $left endpoints still under the $hold_margin ps margin"
}
