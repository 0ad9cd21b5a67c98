# Scan chains by location, stitched after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set first_stage_pattern $::env(SYNC_FIRST_STAGE)

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a cell whose output no longer drives anything, and the tie or
# buffer behind it when that goes dead too.
proc remove_dead_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}

proc driven_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# Scan flops by clock
set chain_clocks [dict create]
foreach {index clock} $::env(SCAN_CHAINS) {
    dict lappend chain_clocks $clock $index
}
set flops [dict create]
set first_stages {}
set unclocked 0
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    set clocks [lmap clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] {get_name $clock}]
    set domain ""
    foreach clock $clocks {
        if {[dict exists $chain_clocks $clock]} {
            set domain $clock
        }
    }
    if {$domain eq ""} {
        incr unclocked
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[string match $first_stage_pattern [$inst getName]]} {
        lappend first_stages [list $domain $inst]
    } else {
        dict lappend flops $domain $inst
    }
}
if {$unclocked > 0} {
    error "scan: $unclocked scan flops have no clock of SCAN_CHAINS"
}

# Synchronizer first stages
# A first stage is stitched right ahead of the flop it feeds, so that it
# drives nothing but its second stage and no chain ends on it. The search
# looks through one inverter or buffer, which synthesis leaves between them.
set second_stage_of [dict create]
foreach entry $first_stages {
    lassign $entry domain inst
    set output [[$inst findITerm QN] getNet]
    set successor [driven_flop $output]
    if {$successor eq ""} {
        foreach iterm [$output getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                set successor [driven_flop [[$cell getFirstOutput] getNet]]
            }
        }
    }
    if {$successor eq ""} {
        error "scan: no second stage found for [$inst getName]"
    }
    dict lappend second_stage_of [$successor getName] $inst
}

# Order
# Each domain is cut into as many north-to-south bands as it has chains,
# and each band is walked in strips of eight rows, west to east and back.
set strip_height [expr {round(8 * 0.27 * [$block getDbUnitsPerMicron])}]
set chains [dict create]
dict for {domain indices} $chain_clocks {
    if {![dict exists $flops $domain]} {
        error "scan: no flops on $domain"
    }
    set placed {}
    foreach inst [dict get $flops $domain] {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set count [llength $placed]
    set bands [llength $indices]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set members [lrange $placed $first $last]
        set top [lindex $members 0 2]
        set keyed {}
        foreach member $members {
            lassign $member inst x y
            set strip [expr {($top - $y) / $strip_height}]
            set key [expr {$strip % 2 ? -$x : $x}]
            lappend keyed [list $strip $key $inst]
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set inst [lindex $item 2]
            if {[dict exists $second_stage_of [$inst getName]]} {
                lappend order {*}[dict get $second_stage_of [$inst getName]]
            }
            lappend order $inst
        }
        dict set chains [lindex $indices $band] [list $domain $order]
    }
}

# Stitch
set test_mode [port_net test_mode]
set and_master [$db findMaster $and_cell]
set handle [open $reports/scan_chains.rpt w]
puts $handle [format "%-6s %-10s %6s  %s" chain clock flops "first / last"]
dict for {index chain} $chains {
    lassign $chain domain order
    set previous [port_net scan_in\[$index\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # Scan output, held low outside test mode
    set out_net [port_net scan_out\[$index\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    set last [lindex $order end]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    puts $handle [format "%-6s %-10s %6d  %s / %s" $index $domain [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
}
close $handle
global_connect
