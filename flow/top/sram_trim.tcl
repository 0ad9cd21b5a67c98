# SRAM clock trim on the routed top
#
# The tree stage holds every SRAM clock pin no earlier than the top's latest
# register less SRAM_SPAN (flow/top/cts.tcl), on estimated wires. In run
# third-make-signoff the routed tree put u_bank2.g_way[0]'s pin 80.1 ps
# before the latest register at SS, against the 80 ps skew limit within the
# top; the tree stage had it 68 ps before. Here each SRAM clock pin more
# than SRAM_TRIM_SPAN before the latest register gets the slower flavour of
# its last repeater (L to R, SL to L): the same footprint and pins, so no
# wire moves. The pin's lead over its input flops shrinks by the same step,
# and the flat hold check at FF reads those inputs.
# Needs the stage's extracted wires read, the func constraints and
# propagated clocks.

proc slower_flavour {master} {
    foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Worst hold slack (ps) at FF over a macro's data and control inputs
proc macro_input_hold {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND CLOCK}
            && [[$iterm getMTerm] getName] ni {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            lappend pins [sta_pin $iterm]
        }
    }
    set paths [find_timing_paths -path_delay min -to $pins -scenes FF -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "sram trim: no hold path into [$inst getName] at FF"
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc trim_sram_clocks {span} {
    set db [ord::get_db]
    lassign [spread [top_register_clock_pins core_clk]] earliest latest
    puts [format "sram trim: latest top register %.1f ps, SRAM pins held within %.1f ps of it" \
        $latest $span]
    set trimmed 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set before [expr {$latest - [arrival $pin]}]
        if {$before <= $span} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "sram trim: no driver on [iterm_name $iterm]"
        }
        set old [[$driver getMaster] getName]
        set new [slower_flavour $old]
        if {$new eq "" || [$db findMaster $new] eq "NULL"} {
            puts [format "sram trim: %s %.1f ps before, %s has no slower flavour" \
                [iterm_name $iterm] $before $old]
            continue
        }
        set hold_before [macro_input_hold [$iterm getInst]]
        $driver swapMaster [$db findMaster $new]
        incr trimmed
        puts [format "sram trim: %s %.1f ps before, %s %s to %s, now %.1f ps before, input hold at FF %.1f to %.1f ps" \
            [iterm_name $iterm] $before [$driver getName] $old $new [expr {$latest - [arrival $pin]}] \
            $hold_before [macro_input_hold [$iterm getInst]]]
    }
    puts "sram trim: $trimmed repeaters swapped"
    return $trimmed
}
