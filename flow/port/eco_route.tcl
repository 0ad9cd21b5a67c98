# Legal placement and incremental routing of a change to the routed partition
#
# The same steps as the end of a round in flow/port/eco.tcl, as procedures
# for the hold-buffer trim (flow/port/trim.tcl). eco.tcl keeps its own copy,
# since a change to it would rerun its rounds.

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort $pins]
}

# Pins of every net and place and master of every cell before the round
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_pins_before [dict create]
    foreach net [$block getNets] {
        dict set ::eco_pins_before [$net getName] [net_pins $net]
    }
    set ::eco_places_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# Legalizes the new and changed cells, routes every net whose pins changed
# and the nets of their neighbours, writes the database and extracts it.
proc eco_legalize_and_route {reports odb_out spef_out} {
    set block [ord::get_db_block]
    # Legal placement
    # Cells that the repair left alone are locked, so that only new and
    # resized cells move and few routed nets are disturbed.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_places_before $name]
            && [lindex [dict get $::eco_places_before $name] 1] eq [[$inst getMaster] getName]} {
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
        if {![dict exists $::eco_places_before $name] || [dict get $::eco_places_before $name] ne $place} {
            lappend moved $inst
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [net_pins $net]} {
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
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $moved] cells changed, [dict size $changed] nets to route again"

    # Incremental routing
    # Should a pin still have no access point, its net loses its wires and
    # the route starts again.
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
    write_db $odb_out
    extract_routed $spef_out
}
