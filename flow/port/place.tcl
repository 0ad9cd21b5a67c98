# Placement of the port partition

source flow/common/open.tcl

# Test inputs
# Buffering and repair leave nets under case analysis alone, so the test
# inputs are freed here to get their port buffers and the scan_en tree.
# Sign-off still holds them at 0 in this mode.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]

set density $::env(PLACE_DENSITY)

# Pins from a first placement
global_placement -skip_io -density $density
source flow/port/pins.tcl

# Global placement
global_placement -timing_driven -routability_driven -density $density

# Scan chains
source flow/scan/stitch.tcl

# Port buffers and repair
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_tie_fanout -separation 1.0 [get_lib_pins $tie_lo/L]
repair_tie_fanout -separation 1.0 [get_lib_pins $tie_hi/H]

# Legal placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
source flow/common/report.tcl

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
