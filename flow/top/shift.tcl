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
# from a net of the partition branch through a chain of its own, so that
# the wire to the mux loads no branch. Every tap is placed before any pad,
# because a tap also loads the branch that the core pins hang on, and pad
# buffers then close what is left.
set tap_cell BUFx12f_ASAP7_75t_$main_flavour
set repeater_step 120.0
set pad_cell BUFx4f_ASAP7_75t_$main_flavour
set match_window 30.0

# Tap chains
# A chain starts at the net's load nearest the mux, where the net's wire
# already runs, and has a repeater every repeater_step on the way to the
# mux. Each candidate is timed with its repeaters in place, because an
# unbuffered wire of 270 um to a southern mux read far slower than it is.
proc build_tap {mux net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::tap_cell]
    set load [$block findITerm $mux/B1]
    lassign [iterm_location $load] end_x end_y
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [iterm_location $iterm] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    lassign $nearest length start_x start_y
    set count [expr {max(1, int(ceil($length / $::repeater_step)))}]
    $load disconnect
    set chain {}
    set input $net
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set buffer [odb::dbInst_create $block $master ${mux}_test_tap_$index]
        set output [odb::dbNet_create $block ${mux}_test_tap_${index}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        place_at $buffer [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
        lappend chain $buffer
        set input $output
    }
    $load connect $input
    estimate_parasitics -placement
    return [list $chain $length]
}
proc remove_tap {mux chain} {
    [[ord::get_db_block] findITerm $mux/B1] disconnect
    foreach buffer $chain {
        set output [output_net $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
proc place_at {inst location} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Each mux takes the latest branch net that keeps its rx pin within
# match_window of the core pin, or else the earliest.
for {set port 0} {$port < 4} {incr port} {
    set mux u_rx_clock_mux$port.u_mux
    set core_pin [get_pins u_port$port/core_clk]
    set rx_pin [get_pins u_port$port/rx_clk]
    set candidates {}
    dict for {name entry} [ungated_nets_above [list $core_pin]] {
        set net [lindex $entry 0]
        if {[regexp {^core_(port|trunk)_} [[[$net getFirstOutput] getInst] getName]]} {
            lappend candidates $net
        }
    }
    if {![llength $candidates]} {
        error "shift: no partition branch net above u_port$port/core_clk"
    }
    [$block findITerm $mux/B1] disconnect

    set best {}
    set earliest {}
    foreach net $candidates {
        lassign [build_tap $mux $net] chain length
        set lag [expr {[arrival $rx_pin] - [arrival $core_pin]}]
        remove_tap $mux $chain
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
    lassign [build_tap $mux [lindex $best 1]] chain length
    puts [format "shift: %s/B1 tapped from %s over %.0f um with %d buffers, rx_clk pin %.1f ps after core_clk" \
        $mux [[lindex $best 1] getName] $length [llength $chain] [expr {[arrival $rx_pin] - [arrival $core_pin]}]]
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

# Test clock input
# The muxes now take their test clock from the core tree, and the port's
# buffers from placement drive only the core mux, through a BUFx2 that
# added 26 ps to every register in shift in run top-fourth-eco, and a chain
# toward the rx muxes that drives nothing. The core mux goes on the port's
# net, and every buffer left without a load is removed.
set port_net [[$block findBTerm test_clk] getNet]
set port_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers $inst
            lappend pending [output_net $inst]
        }
    }
}
set mux_input [$block findITerm u_core_clock_mux.u_mux/B1]
$mux_input disconnect
$mux_input connect $port_net
set removed 0
foreach inst [lreverse $port_buffers] {
    set output [output_net $inst]
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
estimate_parasitics -placement
puts "shift: u_core_clock_mux.u_mux/B1 on the test_clk port, $removed port buffers removed"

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
