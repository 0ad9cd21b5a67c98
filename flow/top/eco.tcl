# Post-route repair of the top, one mode a run

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/common/parasitics.tcl
source flow/top/clock_taps.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed database
# The stage before extracted them after it saved its database, so the
# database read here still has the router's patches.
read_routed $::env(SPEF_IN)

# Misses
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco misses: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
    $setup_slack $hold_slack $slew_misses $cap_misses]
set round [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0}]

if {$round} {
    # Pins of every net before the round
    proc net_pins {net} {
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        return [lsort $pins]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    set places_before [dict create]
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Repair
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    global_connect

    # Nets to route again
    # A net whose pins changed or whose cells moved or were resized loses
    # its wires, so that the router lays it afresh.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $changed] nets to route again"

    # Incremental routing
    global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
    detailed_route -output_drc $reports/$::env(STAGE)_route_drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "unrouted nets after the ECO route"
    }
    write_db $::env(ODB_OUT)
    extract_routed $::env(SPEF_OUT)
} else {
    # Nothing to repair: the database passes on unchanged.
    file copy -force $::env(ODB_IN) $::env(ODB_OUT)
    file copy -force $::env(SPEF_IN) $::env(SPEF_OUT)
}

# Reports
set parasitics extracted
ideal_unregistered_clocks
source flow/common/report.tcl
set_propagated_clock [all_clocks]
