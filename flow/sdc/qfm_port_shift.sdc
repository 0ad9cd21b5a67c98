# qfm_port, scan shift mode (ps, fF)

# test_clk
# The top's clock muxes put test_clk on both clock pins. Paths between the
# two pins are timed as one clock, because the scan flop's hold arc does not
# depend on SE.
create_clock -name test_clk -period 10000 [get_ports {rx_clk core_clk}]

# Source latency of 0 to 40 ps covers the top's 28 ps of OCV between the two
# branches and 12 ps of mismatch, so hold is closed for either pin arriving
# first. Paths within one pin's tree get it back as reconvergence credit.
set_clock_latency -source -early 0 [get_clocks test_clk]
set_clock_latency -source -late 40 [get_clocks test_clk]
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

# Scan ports
set_input_delay {*}$test_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$test_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$test_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out*]

# Functional ports
# Capture cycles use the functional budgets, now against test_clk.
set_input_delay {*}$test_outside -max 1600 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$test_outside -min 0 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$test_outside -max 750 [get_ports rec_pop]
set_input_delay {*}$test_outside -min 0 [get_ports rec_pop]
set_input_delay {*}$test_outside -max 500 [get_ports cfg_*]
set_input_delay {*}$test_outside -min 0 [get_ports cfg_*]
set_output_delay {*}$test_outside -max 650 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$test_outside -min 0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$test_outside -max 500 [get_ports stat_*]
set_output_delay {*}$test_outside -min 0 [get_ports stat_*]

# Raw resets
# With the synchronizers bypassed the resets reach register inputs directly,
# and the tester changes them only between shifts, so they keep the one core
# cycle bound of functional mode and no hold check.
set_input_delay {*}$test_outside 0 [get_ports {rst_rx_n rst_core_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_rx_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rx_n rst_core_n}]
