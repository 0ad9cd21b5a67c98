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
for {set port 0} {$port < 4} {incr port} {
    set mux u_rx_clock_mux$port.u_mux
    set core_pin [get_pins u_port$port/core_clk]
    set rx_pin [get_pins u_port$port/rx_clk]
    set through [expr {[arrival $rx_pin] - [arrival [get_pins $mux/B1]]}]
    set target [expr {[arrival $core_pin] - $through}]
    set net [nearest_tree_net [list $core_pin] $target [pin_location [get_pins $mux/B1]] 200.0]
    move_test_input $mux $net
    puts [format "shift: %s/B1 on %s, core_clk pin %.1f ps, rx_clk pin %.1f ps" $mux [$net getName] \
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

# scan_en tree
# scan_en is held at 0 in func, so only this mode's repair buffers its 6,000 loads.
repair_design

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
