# Shift mode of the top after its clock trees

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/top/clock_taps.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
estimate_parasitics -placement

# Test clock of the rx and cfg muxes
# In shift every domain runs on test_clk. Taken straight from its pin, it
# would reach the rx and cfg registers some 250 ps ahead of the core's, so
# each mux takes it from the core tree instead, at the net that brings its
# registers level with the core registers that they talk to. This changes
# no function, because the core tree carries test_clk whenever the muxes
# select it.
proc move_test_input {mux net} {
    set iterm [[ord::get_db_block] findITerm $mux/B1]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
}

set core_registers {}
foreach load [tree_loads [$block findInst u_core_clock_mux.u_mux]] {
    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lappend core_registers [sta_pin $load]
    }
}
# The rx pins may differ from the core pins by 40 ps either way, which the
# partition's shift constraints allow for. Each mux takes its test clock
# through a buffer beside the driver of a net of the partition branch, so
# that the wire to the mux loads no branch. It takes the latest
# net that does not bring the rx pin in late. Every tap is placed before
# any pad, because a tap also loads the branch that the core pins hang on,
# and pad buffers then close what is left.
set tap_cell BUFx12f_ASAP7_75t_$main_flavour
set repeater_step 90.0
set pad_cell BUFx4f_ASAP7_75t_$main_flavour
set match_window 12.0
proc move_tap {tap net} {
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
}
for {set port 0} {$port < 4} {incr port} {
    set mux u_rx_clock_mux$port.u_mux
    set core_pin [get_pins u_port$port/core_clk]
    set rx_pin [get_pins u_port$port/rx_clk]
    set candidates {}
    dict for {name entry} [ungated_nets_above [list $core_pin]] {
        set net [lindex $entry 0]
        if {[string match core_port_* [[[$net getFirstOutput] getInst] getName]]} {
            lappend candidates $net
        }
    }
    if {![llength $candidates]} {
        error "shift: no partition branch net above u_port$port/core_clk"
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] ${mux}_test_tap]
    set tap_net [odb::dbNet_create $block ${mux}_test_tap_clock]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    move_test_input $mux $tap_net

    set best {}
    set earliest {}
    foreach net $candidates {
        move_tap $tap $net
        set lag [expr {[arrival $rx_pin] - [arrival $core_pin]}]
        if {$lag <= $match_window && (![llength $best] || $lag > [lindex $best 0])} {
            set best [list $lag $net]
        }
        if {![llength $earliest] || $lag < [lindex $earliest 0]} {
            set earliest [list $lag $net]
        }
    }
    if {![llength $best]} {
        set best $earliest
    }
    move_tap $tap [lindex $best 1]

    # Repeaters on the wire from the tap to the mux
    lassign [iterm_location [$tap findITerm Y]] tap_x tap_y
    lassign [pin_location [get_pins $mux/B1]] mux_x mux_y
    set length [expr {abs($mux_x - $tap_x) + abs($mux_y - $tap_y)}]
    set count [expr {int(ceil($length / $repeater_step))}]
    set load [get_pins $mux/B1]
    for {set index [expr {$count - 1}]} {$index > 0} {incr index -1} {
        set share [expr {double($index) / $count}]
        set location [list [expr {$tap_x + $share * ($mux_x - $tap_x)}] [expr {$tap_y + $share * ($mux_y - $tap_y)}]]
        set repeater [insert_buffer -buffer_cell $tap_cell -net [get_nets -of_objects $load] -load_pins $load \
            -location $location -buffer_name ${mux}_test_repeater_$index]
        set load [get_pins [get_full_name $repeater]/A]
    }
    estimate_parasitics -placement
    puts [format "shift: %s/B1 tapped from %s over %.0f um with %d repeaters" $mux [[lindex $best 1] getName] \
        $length [expr {max($count - 1, 0)}]]
}

# The pads bring each rx pin at least rx_lag_min after its core pin here.
# Routed, in run top-second-gds, the rx pins of u_port0 and u_port1 came 19
# and 15 ps before their core pins at FF, some 14 ps earlier than at SS and
# than this stage's figures, and flat hold in shift missed by 3.8 ps on 11
# paths from the record FIFO's entries to rec_data inside u_port0.
set rx_lag_min 10.0
for {set port 0} {$port < 4} {incr port} {
    set mux u_rx_clock_mux$port.u_mux
    set core_pin [get_pins u_port$port/core_clk]
    set rx_pin [get_pins u_port$port/rx_clk]
    for {set pad 0} {$pad < 8} {incr pad} {
        if {[arrival $rx_pin] - [arrival $core_pin] >= $rx_lag_min} {
            break
        }
        set input [get_pins $mux/B1]
        insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $input] -load_pins $input \
            -location [pin_location $input] -buffer_name ${mux}_test_pad_$pad
        estimate_parasitics -placement
    }
    puts [format "shift: %s/B1 with %d pads, core_clk pin %.1f ps, rx_clk pin %.1f ps" $mux $pad \
        [arrival $core_pin] [arrival $rx_pin]]
}

set cfg_registers {}
foreach load [tree_loads [$block findInst u_cfg_clock_mux.u_mux]] {
    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lappend cfg_registers [sta_pin $load]
    }
}
set mux u_cfg_clock_mux.u_mux
set through [expr {[mean_arrival $cfg_registers] - [arrival [get_pins $mux/B1]]}]
set target [expr {[mean_arrival $core_registers] - $through}]
set net [nearest_tree_net $core_registers $target [pin_location [get_pins $mux/B1]] 200.0]
move_test_input $mux $net
puts [format "shift: %s/B1 on %s, cfg registers %.1f ps, core registers %.1f ps" $mux [$net getName] \
    [mean_arrival $cfg_registers] [mean_arrival $core_registers]]

# Test control trees
repair_design_test_free

# Hold cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Hold repair at SS and FF
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(ODB_OUT)

# Reports
ideal_unregistered_clocks
source flow/common/report.tcl
report_clock_plan $reports/$::env(STAGE)_clock_plan.rpt
