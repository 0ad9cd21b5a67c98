# qfm_top, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# test_clk
# Every clock mux passes test_clk, so it reaches all domains and both clock
# pins of each partition.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode is high throughout scan test, so each clock mux passes test_clk
# and each reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset high while it shifts, so reset paths are
# timed in the functional mode only.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_rx*_n}]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is high while the chains shift. The flow leaves it free, so
    # that hold repair also sees the capture paths on test_clk.
    set_case_analysis 1 [get_ports scan_en]
}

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

# Scan ports
set outside [at_mean_arrival test_clk]
set scan_inputs [get_ports scan_in*]
if {![info exists ::env(SIGNOFF_MODE)]} {
    set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# They are timed against test_clk with the scan budget, because the
# partitions' input and output arcs do not depend on scan_en.
set functional_inputs [get_ports {rx*_t* tod* ev_tready reg_req reg_we reg_addr* reg_wdata*}]
set functional_outputs [get_ports {ev_tdata* ev_tvalid ev_tlast reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
