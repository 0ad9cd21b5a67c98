# Slew repair on the routed top, at extracted wires
#
# The repair rounds (flow/top/eco.tcl) size new nets on estimated wires, and
# the routed wire can be far slower. In run clean-make-signoff the func
# round's repeater wire11239 reached u_port2/rst_rx_n over 94 um of M3, and
# the extracted slew there was 281 ps at SS against the view's 200 ps. With
# the driver swapped to BUFx4f, BUFx6f and BUFx12f the slew read 234, 219 and
# 204 ps: the wire's resistance sets it, not the driver. So a load pin over
# its limit gets a small buffer beside it, which leaves the long wire ending
# on a cell input (320 ps limit at SS) and gives the pin a wire of a few
# microns. A driver pin over its limit is upsized instead.

set ::slew_mend_cell BUFx2_ASAP7_75t_L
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

# Mends every slew miss of this session's mode. Returns the number of pins
# that were left over their limit, by the estimate of the new wires.
proc mend_slew {} {
    set block [ord::get_db_block]
    set index 0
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
        if {[get_property $pin direction] eq "input"} {
            while {[$block findInst slew_load_$index] ne "NULL"} {
                incr index
            }
            set buffer [insert_buffer -buffer_cell $::slew_mend_cell -net $net -load_pins $pin \
                -location [pin_location $pin] -buffer_name slew_load_$index -net_name slew_load_net_$index]
            estimate_around $buffer
            set after [get_property $pin slew_max]
            set input [get_property [get_pins [get_full_name $buffer]/A] slew_max]
            puts [format "slew mend: %s %.1f -> %.1f ps against %.1f ps, buffer %s, its input at %.1f ps" \
                $name $slew $after $limit [get_full_name $buffer] $input]
            if {$after > $limit} {
                incr left
            }
        } else {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set after $slew
            while {$after > $limit} {
                set larger [larger_buffer $master]
                if {$larger eq ""} {
                    break
                }
                replace_cell $inst $larger
                set master $larger
                est::estimate_parasitic_net $net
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
