# Partition pins by edge

set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set die_middle [expr {$die_height / 2.0}]

# West: the tap stream, with rx_clk at the middle of the edge
set_io_pin_constraint -region left:* -pin_names [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]
set_io_pin_constraint -region left:[expr {$die_middle - 1.0}]-[expr {$die_middle + 1.0}] -pin_names [get_ports rx_clk]

# East: records, configuration and counters
# core_clk sits at the north end, because the partition is placed four times
# from one abstract and the north end faces the column's middle for two of them.
set_io_pin_constraint -region right:* -pin_names [get_ports {rec_* cfg_* stat_*}]
set_io_pin_constraint -region right:[expr {$die_height - 3.0}]-[expr {$die_height - 1.0}] -pin_names [get_ports core_clk]

# North: resets and test
set_io_pin_constraint -region top:* -pin_names [get_ports {rst_* test_mode scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 0.096
