# qfm_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 2482 [get_ports rx_clk$port]
}
set_clock_uncertainty -setup 74.5 [get_clocks rx_clk*]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]

# All clocks
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode is low outside scan test, so each clock mux passes its
# functional clock and each reset synchronizer drives its domain.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan test, so every flop takes its D input and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tap streams
# The rx registers all sit inside the partitions, which are blocks here, so
# at_mean_arrival finds none and would count the budget from the ideal edge.
# It counts from the partition's rx_clk pin instead, which is still earlier
# than its registers by the partition's own tree, so hold stays pessimistic.
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    if {"-reference_pin" ni $outside} {
        lappend outside -reference_pin [get_pins u_port$port/rx_clk]
    }
    set_input_delay {*}$outside -max 1000 [get_ports rx${port}_t*]
    set_input_delay {*}$outside -min 0 [get_ports rx${port}_t*]
}

# Time of day and events
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports tod*]
set_input_delay {*}$outside -min 0 [get_ports tod*]
set_input_delay {*}$outside -max 550 [get_ports ev_tready]
set_input_delay {*}$outside -min 0 [get_ports ev_tready]
set_output_delay {*}$outside -max 550 [get_ports {ev_tdata* ev_tvalid ev_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {ev_tdata* ev_tvalid ev_tlast}]

# Register port
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 2250 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan inputs
# The chains are idle in this mode, but the scan flop's SI arcs do not
# depend on SE, so each chain's first flop is timed from its scan_in on the
# chain's clock. Chains 0 to 15 belong to the partitions, three on rx_clk
# and one on core_clk each, and 16 to 19 to the top. The tester holds them
# low outside test, so they get 300 ps of the cycle, which leaves the rest
# for the wire from the north pins to the southern partitions.
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    for {set chain [expr {4 * $port}]} {$chain < 4 * $port + 3} {incr chain} {
        set_input_delay {*}$outside -max 300 [get_ports scan_in\[$chain\]]
        set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
    }
}
set outside [at_mean_arrival core_clk]
set core_chains [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$outside -max 300 $core_chains
set_input_delay {*}$outside -min 0 $core_chains
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[19]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[19]}]

# Scan outputs
# A partition's view has an arc from the chain's clock to its scan_out, so
# the top's scan outputs get the same budgets. A gate on test_mode holds
# each one low from placement on, so they bind only the synthesized netlist.
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    for {set chain [expr {4 * $port}]} {$chain < 4 * $port + 3} {incr chain} {
        set_output_delay {*}$outside -max 300 [get_ports scan_out\[$chain\]]
        set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
    }
}
set outside [at_mean_arrival core_clk]
set core_outputs [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$outside -max 300 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set outside [at_mean_arrival cfg_clk]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19]}]

# Register crossing, cfg_clk to core_clk
# The request level is synchronized in the core domain. Address, data and
# write flag are held from before the level rises until after the core has
# taken them. Each is bounded to one core cycle and has no hold check.
set request_level [get_cells {request_level$*}]
set request_sync [get_cells {u_regs.u_request_sync.first_stage$*}]
set request_held [get_cells {request_write$* request_address*$* request_data*$*}]
set request_takers [get_cells {quic_port*$* cid_length*$* age_tick*$* expiry_age*$* u_regs.read_select*$*}]
set_max_delay 1000 -ignore_clock_latency -from $request_level -to $request_sync
set_false_path -hold -from $request_level -to $request_sync
set_max_delay 1000 -ignore_clock_latency -from $request_held -to $request_takers
set_false_path -hold -from $request_held -to $request_takers

# Register crossing, core_clk to cfg_clk
# The acknowledgment level is synchronized in the cfg domain, and the read
# data is held while it is high.
set ack_level [get_cells {ack_level$*}]
set ack_sync [get_cells {u_cfg_bridge.u_ack_sync.first_stage$*}]
set read_held [get_cells {read_data*$*}]
set read_takers [get_cells {reg_rdata*$*}]
set_max_delay 1000 -ignore_clock_latency -from $ack_level -to $ack_sync
set_false_path -hold -from $ack_level -to $ack_sync
set_max_delay 1000 -ignore_clock_latency -from $read_held -to $read_takers
set_false_path -hold -from $read_held -to $read_takers

# Resets
# A raw reset is asynchronous and its bound below counts from the pin, as
# the interface promises, so its input delay is 0 at the clock's ideal edge.
# Counted from the clock's mean arrival at the registers, as the ports with
# a budget are, the bound also took that arrival (0.52 to 0.59 ns of
# core_clk at SS) from the 1.0 ns: in the run after sixth-make-signoff the
# top's wire from the north edge to u_port3/rst_core_n then had 0.30 ns
# and missed by 51.4 ps at global route.
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock cfg_clk 0 [get_ports rst_cfg_n]
foreach port {0 1 2 3} {
    set_input_delay -clock rx_clk$port 0 [get_ports rst_rx${port}_n]
}

# Each raw reset is asynchronous to every clock. It clears its reset
# synchronizers at once and enters the partitions, where each side
# synchronizes it again. rst_core_n also clears a synchronizer in the cfg
# domain, which holds reg_ack low during a core reset. Each path is bounded
# to one core cycle and has no hold check.
set core_reset_pins [get_pins {u_core_reset_sync.*/RESETN u_cfg_core_reset_sync.*/RESETN u_port*/rst_core_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_pins
set cfg_reset_pins [get_pins {u_cfg_reset_sync.*/RESETN}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_reset_pins
set_false_path -hold -from [get_ports rst_cfg_n] -to $cfg_reset_pins
foreach port {0 1 2 3} {
    set rx_reset_pin [get_pins u_port$port/rst_rx_n]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_rx${port}_n] -to $rx_reset_pin
    set_false_path -hold -from [get_ports rst_rx${port}_n] -to $rx_reset_pin
}
