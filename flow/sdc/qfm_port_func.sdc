# qfm_port, functional mode (ps, fF)

# rx_clk
create_clock -name rx_clk -period 2482 [get_ports rx_clk]
set_clock_uncertainty -setup 74.5 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# Scan and the reset bypass are off in functional mode, and the top holds
# scan_in low outside test, because the scan flop's SI arcs are timed
# whatever SE is.
set_case_analysis 0 [get_ports {test_mode scan_en scan_in*}]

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
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# Tap stream
# The chip's 1.0 ns plus the top's west strip buffers and wire leave 0.88 ns
# of the rx_clk cycle inside the partition.
set_input_delay {*}$rx_outside -max 1600 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_input_delay {*}$rx_outside -min 0 [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]

# Record interface
# The top's arbiter drives rec_pop late in its cycle and needs most of the
# cycle after rec_valid and rec_data, so both sides stay near the edge flops.
set_input_delay {*}$core_outside -max 750 [get_ports rec_pop]
set_input_delay {*}$core_outside -min 0 [get_ports rec_pop]
set_output_delay {*}$core_outside -max 650 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_valid rec_data*}]

# Configuration and counters
# Register to register at the top, half of the core cycle each side.
set_input_delay {*}$core_outside -max 500 [get_ports cfg_*]
set_input_delay {*}$core_outside -min 0 [get_ports cfg_*]
set_output_delay {*}$core_outside -max 500 [get_ports stat_*]
set_output_delay {*}$core_outside -min 0 [get_ports stat_*]

# Raw resets
# rst_rx_n and rst_core_n are asynchronous. They reach the reset
# synchronizers' clears and the first stages that carry them to the other
# domain, so they are bounded to one core cycle and not checked for hold.
set_input_delay {*}$rx_outside 0 [get_ports rst_rx_n]
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_rx_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_rx_n rst_core_n}]

# Synchronizer first stages
# Gray pointers, FIFO phases and handshake toggles cross here. One core cycle
# keeps the bits of a pointer within one cycle of each other, and hold is
# meaningless between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -to [get_pins *_sync.first_stage*/D]
set_false_path -hold -to [get_pins *_sync.first_stage*/D]

# Record FIFO entries
# The core side reads an entry only after the write pointer that covers it
# has passed a synchronizer, so the entry is held for at least two core cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_rec_fifo.entries*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rec_fifo.entries*] -to [get_clocks core_clk]

# Configuration copy
# The held copy in core_clk is loaded only while the request toggle is back
# from rx_clk, and the rx side loads it only after it sees the toggle flip.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_config.held*] -to [get_clocks rx_clk]
set_false_path -hold -from [get_cells u_config.held*] -to [get_clocks rx_clk]

# Counter snapshot
# The snapshot in rx_clk holds still until the core side echoes the toggle
# that told it to load.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_stats.snapshot*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_stats.snapshot*] -to [get_clocks core_clk]
