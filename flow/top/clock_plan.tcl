# Clock plan of a top database at SS: registers, gated groups, SRAM and
# partition clock pins, on placement estimates or on extracted parasitics

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/common/parasitics.tcl
source flow/top/clock_taps.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF_IN)]} {
    read_routed $::env(SPEF_IN)
} else {
    estimate_parasitics -placement
}
report_clock_plan $::env(PLAN_OUT)
