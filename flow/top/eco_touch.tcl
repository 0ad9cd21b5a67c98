# Touch-up round of the top's post-route repair, one mode a run
#
# The routes of the two repair rounds (flow/top/eco.tcl) move wires that
# the rounds did not touch, and in run top-fourth-eco they left hold at
# -12.8 ps at one table SRAM input in both modes and at -5.2 and -1.7 ps at
# two configuration copies in shift, where each round had met its 5 ps
# margin before its route. A touch-up round only mends the hold misses of
# its mode with delay cells at their load pins (flow/top/hold_mend.tcl),
# within the func setup slack there, so that few cells change and few wires
# move; a mended pin mostly ends well above the margin, since the smallest
# cell gives 7 to 15 ps at FF.
# The round also mends the slew misses that the routes left, and in func the
# long wires on paths under the setup margin (flow/top/slew_mend.tcl), ahead
# of the hold misses, since its buffers change the paths through them.

set mode_sdc $::env(SDC)
unset ::env(SDC)
set ::clock_tree_built 1
source flow/top/open.tcl
source flow/common/parasitics.tcl
source flow/top/clock_taps.tcl
source flow/top/hold_mend.tcl
source flow/top/eco_route.tcl
source flow/top/slew_mend.tcl
set block [ord::get_db_block]

read_routed $::env(SPEF_IN)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set carried [eco_read_carried]
source flow/top/view_derate.tcl
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set slack_limit 300.0
if {[info exists ::env(FUNC_SLACK_IN)]} {
    set func_slacks [read_setup_slack $::env(FUNC_SLACK_IN)]
} else {
    set func_slacks session
}

set margin $::env(TOUCH_MARGIN)
set misses [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
puts [format "eco touch: %d endpoints under %.1f ps of hold slack, worst %.1f ps" $misses $margin \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set slew_misses [llength [slew_violators]]
puts "eco touch: $slew_misses pins over their slew limit"
# Setup is mended in the func session only, where the func constraints are loaded.
set setup_misses 0
if {$func_slacks eq "session"} {
    set setup_misses [llength [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "eco touch: %d endpoints under %.1f ps of setup slack, worst %.1f ps" $setup_misses \
        $::env(SETUP_MARGIN) [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
# Router markers that the route before this round left
# A route that had to start again after DRT-1231 ended twice with a few
# hundred shorts and spacing markers that its last iterations did not
# clear (run third-make-signoff, 253), and the next round's route cleared
# them, so such a round routes even without a timing miss.
set drc_report $reports/[file rootname [file tail $::env(SPEF_IN)]]_route_drc.rpt
set markers 0
set marker_nets {}
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set markers [regexp -all {violation type:} $text]
    foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
        lappend marker_nets $name
    }
    set marker_nets [lsort -unique $marker_nets]
}
puts "eco touch: $markers router markers left by [file tail $drc_report]"

set trigger $::env(TOUCH_TRIGGER)
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_setup [expr {$func_slacks eq "session" ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : $trigger}]
if {$worst_hold >= $trigger && $worst_setup >= $trigger && !$slew_misses && !$markers} {
    puts [format "eco touch: hold %.1f ps and setup %.1f ps reach the trigger of %.1f ps, no slew miss, no edit" \
        $worst_hold $worst_setup $trigger]
    set misses 0
    set setup_misses 0
}
if {$misses || $slew_misses || $setup_misses || $carried || $markers} {
    eco_snapshot
    global_route -start_incremental
    # The nets at the markers are routed again.
    set cleared 0
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco touch: wires of $cleared nets at router markers taken off"
    if {$slew_misses} {
        set slew_left [mend_slew]
        puts "eco touch: $slew_left pins left over their slew limit"
    }
    if {$setup_misses} {
        set mended [mend_setup_wires $::env(SETUP_MARGIN)]
        puts [format "eco touch: %d long wires given repeaters, setup now %.1f ps" $mended \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        # Paths still under the margin get larger cells, which move no wire.
        # In run fourth-make-signoff the repair round's route left -27.1 ps
        # on the rec_pop path into u_port3, whose buffers drive wires of 107
        # to 116 um: repeaters gained nothing there, and -12.1 ps was left.
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(SETUP_MARGIN)} {
            repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
                -skip_buffering -skip_buffer_removal -max_passes 10
            puts [format "eco touch: cells sized on setup paths, setup now %.1f ps" \
                [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        }
    }
    mend_hold_at_loads $margin $::env(SETUP_MARGIN) $func_slacks $slack_limit
    # Where the RVT BUFx2 costs more func setup than the pin has, as at the
    # event FIFO SRAM's ren_in (31.4 ps at SS, shift hold 3.1 ps), the faster
    # BUFx2 flavours are tried in a second pass. Without it the shift round
    # left ren_in alone and its route took func hold there to -2.2 ps (run
    # top-fourth-eco). The pass changes nothing where the first left no miss.
    set ::hold_mend_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L}
    mend_hold_at_loads $margin $::env(SETUP_MARGIN) $func_slacks $slack_limit
    eco_legalize_and_route $reports $::env(ODB_OUT) [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : ""}]
} else {
    eco_pass_on
}

# Reports
set parasitics extracted
ideal_unregistered_clocks
source flow/common/report.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(FUNC_SLACK_OUT)]} {
    write_setup_slack $::env(FUNC_SLACK_OUT) $slack_limit
}
