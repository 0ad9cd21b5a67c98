# Global and detailed routing of the top

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/common/parasitics.tcl
source flow/top/clock_taps.tcl
set_propagated_clock [all_clocks]

# Global route
# M1 holds the cell pins and rails, so signal wires start on M2 and M1 is
# reached only for pin access.
set_global_routing_layer_adjustment M2-$top_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair against global-route parasitics
estimate_parasitics -global_routing
repair_design_test_free
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Setup is repaired with a margin, because detailed routing took 25 ps from
# the worst core path and 44 ps from the register crossing's bound.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# Figures at global route
set route_stage $::env(STAGE)
set ::env(STAGE) ${route_stage}_global
set parasitics global_routing
ideal_unregistered_clocks
source flow/common/report.tcl
set_propagated_clock [all_clocks]
set ::env(STAGE) $route_stage
write_db $::env(GLOBAL_ODB_OUT)

# Gate to detailed routing
# global_route has already stopped on overflow. Detailed routing takes most
# of the run, so it starts only when setup is within the given floor.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < $::env(ROUTE_SETUP_FLOOR)} {
    error "worst setup slack $worst_setup ps at global route is below $::env(ROUTE_SETUP_FLOOR) ps"
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
    error "unrouted nets after detailed routing"
}

write_db $::env(ODB_OUT)

# Figures after detailed routing
extract_routed $::env(SPEF_OUT)
set parasitics extracted
ideal_unregistered_clocks
source flow/common/report.tcl
set_propagated_clock [all_clocks]
report_clock_plan $reports/$::env(STAGE)_clock_plan.rpt
