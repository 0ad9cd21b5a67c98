# qfm_port, scan shift mode (ps, fF)

# test_clk and test_core_clk
# The top's clock muxes put test_clk on both clock pins, through two
# branches. It is declared once on each pin, so that the two can differ in
# latency. Paths between the pins are timed, because the scan flop's hold arc
# does not depend on SE.
create_clock -name test_clk -period 10000 [get_ports rx_clk]
create_clock -name test_core_clk -period 10000 [get_ports core_clk]

# The rx branch takes 0 to 80 ps of source latency against a fixed 40 ps on
# the core branch. That covers the top's 28 ps of OCV between the branches
# and 12 ps of mismatch with either pin arriving first, while the core-side
# ports, which the top's core_clk registers launch and capture on the core
# branch, carry none of it.
set_clock_latency -source -early 0 [get_clocks test_clk]
set_clock_latency -source -late 80 [get_clocks test_clk]
set_clock_latency -source 40 [get_clocks test_core_clk]
set_clock_uncertainty -setup 300 [get_clocks {test_clk test_core_clk}]
set_clock_uncertainty -hold 10 [get_clocks {test_clk test_core_clk}]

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
set core_outside [at_mean_arrival test_core_clk]

# Scan ports
# Chains 0 to 2 run on rx_clk and chain 3 on core_clk.
set_input_delay {*}$test_outside -max 2000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$test_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$test_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$test_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[3]}]

# Functional ports
# Capture cycles use the functional budgets, now against the test clocks.
set_input_delay {*}$test_outside -max 1600 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$test_outside -min 0 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$core_outside -max 750 [get_ports rec_pop]
set_input_delay {*}$core_outside -min 0 [get_ports rec_pop]
set_input_delay {*}$core_outside -max 500 [get_ports cfg_*]
set_input_delay {*}$core_outside -min 0 [get_ports cfg_*]
set_output_delay {*}$core_outside -max 650 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports stat_*]
set_output_delay {*}$core_outside -min 0 [get_ports stat_*]

# Raw resets
# With the synchronizers bypassed the resets reach register inputs directly,
# and the tester changes them only between shifts, so they keep the one core
# cycle bound of functional mode and no hold check.
set_input_delay {*}$test_outside 0 [get_ports rst_rx_n]
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_rx_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rx_n rst_core_n}]
