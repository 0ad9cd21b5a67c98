# qfm_port, scan shift mode (ps, fF)

# test_clk
# The top's clock muxes put test_clk on both clock pins. Paths between the
# two pins are timed as one clock, because the scan flop's hold arc does not
# depend on SE.
create_clock -name test_clk -period 10000 [get_ports {rx_clk core_clk}]

# The mismatch between the top's rx and core branches (28 ps of OCV and 12 ps
# of tree mismatch) goes on the rx_clk pin as 0 to 80 ps against a fixed 40 ps
# on core_clk, so hold is closed for either pin arriving up to 40 ps first.
# Paths within one pin's tree get it back as reconvergence credit.
set_clock_latency -source -early -clock test_clk 0 [get_ports rx_clk]
set_clock_latency -source -late -clock test_clk 80 [get_ports rx_clk]
set_clock_latency -source -clock test_clk 40 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Test controls
# test_mode is held high for the whole test, so the reset synchronizers are
# bypassed. scan_en stays free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
# The partition's timing views are written without the driving cell, which
# would otherwise be counted into every arc of the abstract.
if {![info exists ::env(NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]

# The core-side ports are launched and captured by the top's core_clk
# registers, which share the core_clk pin's branch, so they count from the
# register behind that pin nearest the mean and carry none of the rx spread.
proc clock_root {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { error "clock_root: [get_full_name $pin] has no net" }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} { return [get_full_name [lindex $ports 0]] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "clock_root: [get_full_name $net] has [llength $driver] drivers" }
        set pin ""
        foreach name {A CLK} {
            set pin [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/$name]
            if {$pin ne ""} break
        }
        if {$pin eq ""} { error "clock_root: no clock input on [get_full_name $driver]" }
    }
    error "clock_root: no port within 64 stages"
}

proc at_mean_arrival_behind {clock port} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { return [list -clock $name] }
    set ranked {}
    dict for {pin corners} $pins {
        if {[clock_root $pin] ne $port} continue
        lappend ranked [list $pin $corners]
    }
    if {![llength $ranked]} { error "at_mean_arrival_behind: no $clock register behind $port" }
    set mean {}
    foreach entry $ranked {
        dict for {corner time} [lindex $entry 1] { dict lappend mean $corner $time }
    }
    set best {}
    foreach entry $ranked {
        set off 0
        dict for {corner time} [lindex $entry 1] {
            set values [dict get $mean $corner]
            set off [expr {max($off, abs($time - [tcl::mathop::+ {*}$values] / [llength $values]))}]
        }
        lappend best [list $off [get_full_name [lindex $entry 0]] [lindex $entry 0]]
    }
    return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0 2]]
}
set test_rx_side [at_mean_arrival_behind test_clk rx_clk]
set test_core_side [at_mean_arrival_behind test_clk core_clk]

# Scan ports
set_input_delay {*}$test_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$test_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$test_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out*]

# Functional ports
# Capture cycles use the functional budgets, now against test_clk.
set_input_delay {*}$test_rx_side -max 1600 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$test_rx_side -min 0 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$test_core_side -max 750 [get_ports rec_pop]
set_input_delay {*}$test_core_side -min 0 [get_ports rec_pop]
set_input_delay {*}$test_core_side -max 500 [get_ports cfg_*]
set_input_delay {*}$test_core_side -min 0 [get_ports cfg_*]
set_output_delay {*}$test_core_side -max 650 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$test_core_side -min 0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$test_core_side -max 500 [get_ports stat_*]
set_output_delay {*}$test_core_side -min 0 [get_ports stat_*]

# Raw resets
# With the synchronizers bypassed the resets reach register inputs directly,
# and the tester changes them only between shifts, so they keep the one core
# cycle bound of functional mode and no hold check.
set_input_delay {*}$test_outside 0 [get_ports {rst_rx_n rst_core_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_rx_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rx_n rst_core_n}]
