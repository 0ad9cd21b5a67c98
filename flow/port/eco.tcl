# Post-route repair of the port partition, one mode a run

# Constraints after parasitics
# The SDC is read only once the routed parasitics are in, so that
# at_mean_arrival picks its reference pins from the routed trees, as
# sign-off does.
set mode_sdc $::env(SDC)
unset ::env(SDC)
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/parasitics.tcl
set block [ord::get_db_block]

# Parasitics of the routed database
# The stage before extracted them after it saved its database, so the
# database read here still has the router's patches.
read_routed $::env(SPEF_IN)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Reference pins of the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "eco reference: [string map {, " at "} $key]"
}

# Hold cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Misses
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco misses: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d" \
    $setup_slack $hold_slack $slew_misses $cap_misses]
set round [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $cap_misses > 0}]

# One route for both modes
# The func session (ROUTE_ROUND 0) repairs, legalizes and takes the wires off
# the nets that it changed, and hands its database and those nets to the
# shift session, which repairs shift and routes once for both. A partition's
# round routed for 35 to 45 minutes however little it changed (run
# fifth-make-signoff: 29 hold buffers in func, 10 cells in shift, each
# session routed), so two routes a round doubled that. The func session's
# new nets are timed in the shift session on their pin loads, since the
# extracted parasitics read here predate them.
set hand_over [expr {[info exists ::env(ROUTE_ROUND)] && !$::env(ROUTE_ROUND)}]
set carried {}
if {[info exists ::env(CHANGED_NETS_IN)]} {
    set handle [open $::env(CHANGED_NETS_IN)]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {$name ne "" && ![string match "#*" $name]} {
            lappend carried $name
        }
    }
    close $handle
    puts "eco: [llength $carried] nets carried from the func session"
}
proc write_changed_nets {names} {
    set handle [open $::env(CHANGED_NETS_OUT) w]
    puts $handle "# nets whose wires $::env(STAGE) took off, written by flow/port/eco.tcl"
    foreach name [lsort -unique $names] {
        puts $handle $name
    }
    close $handle
}

if {$round || [llength $carried]} {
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
    # New nets have no extracted parasitics (EST-0027), so slew and
    # capacitance are repaired with a margin.
    global_route -start_incremental
    if {$round} {
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
    }

    # Legal placement
    # Cells that the repair left alone are locked, so that only new and
    # resized cells move and few routed nets are disturbed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
            && [lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # Cells and nets that changed
    set changed [dict create]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
            lappend moved $inst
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

    # Neighbours of changed cells
    # The router rips up wires around a new or moved cell, and a neighbour's
    # pin whose net kept its wires gets no access point (DRT-1231). Every net
    # on a cell within half a micron of a changed one is routed again.
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {$micron / 2}]
    set bin [expr {4 * $micron}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
    }
    foreach inst $moved {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
                if {![dict exists $bins $i,$j]} {
                    continue
                }
                foreach other [dict get $bins $i,$j] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set changed [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    foreach name $carried {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $moved] cells changed, [dict size $changed] nets to route again"

    # Hand-over to the shift session
    # The incremental global route is closed here, so that the nets that
    # this session changed get route guides in the database that it hands
    # over (without them the top's routing session left such nets unrouted,
    # run top-merged-eco).
    if {$hand_over} {
        global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
        write_db $::env(ODB_OUT)
        write_changed_nets [dict keys $changed]
    }
}

# Incremental routing
# Should a pin still have no access point, its net loses its wires and the
# route starts again.
if {($round || [llength $carried]) && !$hand_over} {
    global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
    set attempts 0
    while {[catch {detailed_route -output_drc $reports/$::env(STAGE)_route_drc.rpt -verbose 1} message]} {
        puts "eco: detailed_route stopped with $message"
        set log [open $::env(CONSOLE_LOG)]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
        close $log
        if {![llength $pins] || [incr attempts] > 3} {
            error $message
        }
        foreach {line pin} $pins {
            set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [file dirname $pin]]
            }
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [file tail $pin]]
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: route attempt [expr {$attempts + 1}] after DRT-1231 on [expr {[llength $pins] / 2}] pins"
    }
    if {![design_is_routed]} {
        error "unrouted nets after the ECO route"
    }
    write_db $::env(ODB_OUT)
    extract_routed $::env(SPEF_OUT)
} elseif {!$round && ![llength $carried]} {
    # Nothing to repair: the database passes on unchanged.
    file copy -force $::env(ODB_IN) $::env(ODB_OUT)
    if {$hand_over} {
        write_changed_nets {}
    } else {
        file copy -force $::env(SPEF_IN) $::env(SPEF_OUT)
    }
}

# Reports
set parasitics extracted
source flow/common/report.tcl
