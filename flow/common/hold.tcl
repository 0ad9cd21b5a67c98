# Hold repair of a placed database in one more mode

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# Hold cells
# The kit's delay cells (HB*xp67) are barred with the other weak cells, but
# they give more hold delay for their area than BUFx2, so repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair at SS and FF
# Only hold is repaired here. Setup of the other mode was closed before,
# and the resizer keeps setup slack while it buffers.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
source flow/common/report.tcl

write_db $::env(ODB_OUT)
