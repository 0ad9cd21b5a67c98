# Post-route repair of the top, one mode a run

# Constraints after parasitics
# The SDC is read only once the routed parasitics are in, so that
# at_mean_arrival picks its reference pins from the routed trees, as
# sign-off does.
set mode_sdc $::env(SDC)
unset ::env(SDC)
set ::clock_tree_built 1
source flow/top/open.tcl
source flow/common/parasitics.tcl
source flow/top/clock_taps.tcl
source flow/top/hold_mend.tcl
source flow/top/eco_route.tcl
set block [ord::get_db_block]

# Parasitics of the routed database
# The stage before extracted them after it saved its database, so the
# database read here still has the router's patches.
read_routed $::env(SPEF_IN)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set carried [eco_read_carried]
source flow/top/view_derate.tcl

# Reference pins of the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco reference: [string map {, " at "} $key]"
}

# Hold cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Func setup slack for the shift round
# The func round lists every pin with less than slack_limit ps of setup slack
# once it is routed; the shift round reads that list, keeps its hold repair
# off the nets with less than SHIFT_GUARD ps, and mends what is left at the
# load pins within the func slack listed there.
set slack_limit 300.0
if {[info exists ::env(FUNC_SLACK_IN)]} {
    set func_slacks [read_setup_slack $::env(FUNC_SLACK_IN)]
} else {
    set func_slacks session
}

# Misses
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco misses: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
    $setup_slack $hold_slack $slew_misses $cap_misses]
set round [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0}]

if {$round || $carried} {
    eco_snapshot
    global_route -start_incremental
}
if {$round} {
    # Repair
    # New nets have no extracted parasitics (EST-0027), so slew and
    # capacitance are repaired with a margin. At 10% two buffer outputs
    # still came 2% over the slew limit after the route (run
    # top-second-gds), so the margin is 20%.
    # The delay cells are barred again while slew is repaired: allowed, the
    # repair took HB1xp67 as repeaters on 33 long configuration nets, with
    # up to 496 ps of slew and setup -165 ps into u_port3.
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_design_test_free -slew_margin 20 -cap_margin 20
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set guarded {}
    if {$func_slacks ne "session"} {
        set guarded [guard_setup_nets $func_slacks $::env(SHIFT_GUARD)]
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -hold -hold_margin $::env(HOLD_MARGIN)
    release_nets $guarded
    # Hold misses that repair_timing left (RSZ-0064), or could not reach in
    # shift for the guard, get a delay cell at the load pin.
    mend_hold_at_loads $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $func_slacks $slack_limit
}
if {$round || $carried} {
    eco_legalize_and_route $reports $::env(ODB_OUT) [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : ""}]
} else {
    eco_pass_on
}

# Reports
set parasitics extracted
ideal_unregistered_clocks
source flow/common/report.tcl
set_propagated_clock [all_clocks]

# Func setup slack at every pin, for the shift round
if {[info exists ::env(FUNC_SLACK_OUT)]} {
    write_setup_slack $::env(FUNC_SLACK_OUT) $slack_limit
}
