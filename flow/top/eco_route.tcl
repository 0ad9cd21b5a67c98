# Legal placement and incremental routing of an ECO round on the routed top
#
# A round's func session edits without routing and hands its database and
# the nets that it changed to the shift session, which makes its own edits
# and routes once for both. A route of the top takes 25 minutes whatever it
# carries, and one route a mode doubled that.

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

# Nets that the func session changed
# Their extracted wires no longer fit them, and they are timed on their pin
# loads, as the func session timed its own new nets. The estimator cannot
# take them over the extracted parasitics here without also changing how
# the repair estimates its own nets (it crashed, or built trees from global
# routes that were not there).
proc eco_read_carried {} {
    set ::eco_carried {}
    if {![info exists ::env(CHANGED_NETS_IN)]} {
        return 0
    }
    set handle [open $::env(CHANGED_NETS_IN)]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {$name ne "" && ![string match "#*" $name]} {
            lappend ::eco_carried $name
        }
    }
    close $handle
    puts "eco: [llength $::eco_carried] nets carried from the func session"
    return [llength $::eco_carried]
}

# Legalizes the new and changed cells and takes the wires off every net
# whose pins changed and off the nets of their neighbours. With ROUTE_ROUND
# at 0 the database goes to the next session with those nets listed;
# otherwise they are routed, and the database is written and extracted.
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
    set pins_changed [dict create]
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
            dict set pins_changed $name 1
        }
    }
    puts "eco: [llength $moved] cells changed, [dict size $pins_changed] nets with new pins"

    # Hand-over to the routing session
    # The incremental global route is closed here, so that the nets that
    # this session changed get route guides in the database that it hands
    # over. Without them, the routing session's detailed route left all 363
    # such nets unrouted in run top-merged-eco.
    if {[info exists ::env(ROUTE_ROUND)] && !$::env(ROUTE_ROUND)} {
        global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
        write_db $odb_out
        set handle [open $::env(CHANGED_NETS_OUT) w]
        puts $handle "# nets whose pins changed in $::env(STAGE), written by flow/top/eco_route.tcl"
        foreach name [lsort -unique [concat $::eco_carried [dict keys $pins_changed]]] {
            puts $handle $name
        }
        close $handle
        return
    }

    # Detailed route of every net from the guides
    # Every signal and clock net is routed again in detail, along the guides
    # that the route stage and the edit sessions left. A net that keeps its
    # wires gets no access points in an incremental route, and the router
    # stopped on DRT-1231 whenever its repair iterations ripped one up (the
    # SE pin of u_events.g_stage[7].held_word[39] in run top-merged-eco,
    # twice). The guides are kept, and only the nets that changed are routed
    # globally again: a new global route of the whole top (commit a3f575d)
    # routed clean, but it moved the wires of every net, and setup at SS went
    # from +18.4 ps before the repair round's route to -27.1 ps after it, on
    # the rec_pop path into u_port3 (run fourth-make-signoff).
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
    set unguided {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "eco: [llength $unguided] nets without route guides: [lrange $unguided 0 9]"
    }

    # Should a pin still have no access point, its net loses its wires and
    # the route starts again.
    set attempts 0
    # Twelve M4 spacing markers where the stacked SRAMs abut cannot be
    # repaired by the router, which would otherwise search them for all its
    # iterations, so the round stops after 16.
    while {[catch {detailed_route -output_drc $reports/$::env(STAGE)_route_drc.rpt -verbose 1 -droute_end_iter 16} message]} {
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

# A session without edits passes its database on: to the next session
# with the carried nets, or, with nothing carried either, as routed.
proc eco_pass_on {} {
    file copy -force $::env(ODB_IN) $::env(ODB_OUT)
    if {[info exists ::env(ROUTE_ROUND)] && !$::env(ROUTE_ROUND)} {
        set handle [open $::env(CHANGED_NETS_OUT) w]
        puts $handle "# nets whose pins changed in $::env(STAGE), written by flow/top/eco_route.tcl"
        foreach name $::eco_carried {
            puts $handle $name
        }
        close $handle
    } else {
        file copy -force $::env(SPEF_IN) $::env(SPEF_OUT)
        file delete $::reports/[file rootname [file tail $::env(SPEF_OUT)]]_route_drc.rpt
    }
}
