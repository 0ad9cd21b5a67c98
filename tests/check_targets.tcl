# Placed design against the floorplan and scan targets
#
# Run by openroad with LEVEL, DESIGN, REPORTS, THREADS, ODB_IN and SDC set, as
# a flow stage. Prints one line per item and ends with a count; exits 1 on any miss.

source flow/common/open.tcl

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc item {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name  $detail"
    } else {
        incr ::failed
        puts "FAIL  $name  $detail"
    }
}

proc um {value} {
    return [expr {$value / $::unit}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Pin sides
# Each port's pin must touch the named edge of the die.
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

proc check_sides {rules} {
    set wrong {}
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match VDD* $name] || [string match VSS* $name]} {
            continue
        }
        set expected ""
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            lappend wrong "$name:unplanned"
            continue
        }
        incr count
        if {[pin_side $bterm] ne $expected} {
            lappend wrong "$name:[pin_side $bterm]"
        }
    }
    item pins/sides [expr {[llength $wrong] == 0}] "$count pins on their edges; misplaced: [lrange $wrong 0 5]"
}

# Highest pin layer
proc check_pin_layers {top_layer} {
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set high {}
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    item layers/pins [expr {[llength $high] == 0}] "signal pins at or below $top_layer; above: [lrange $high 0 5]"
}

# Scan chains
# Traced from each scan_in port through SI and QN, across buffers and
# inverters that repair may add, to the gate before scan_out.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc trace_chain {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set net [$bterm getNet]
    set flops {}
    set steps 0
    while {$steps < 100000} {
        incr steps
        set next ""
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend flops $inst
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [$out getNet]
                    }
                }
                break
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            break
        }
        set net $next
    }
    return $flops
}

proc flop_clock {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    return [lsort -unique [lmap clock $clocks {get_name $clock}]]
}

proc check_chains {plan} {
    set total 0
    foreach {index clock} $plan {
        set flops [trace_chain $index]
        set count [llength $flops]
        incr total $count
        set mixed {}
        foreach inst $flops {
            set clocks [flop_clock $inst]
            if {$clocks ne [list $clock]} {
                lappend mixed "[$inst getName]:$clocks"
            }
        }
        item chains/$index/length [expr {$count > 0}] "$count flops from scan_in\[$index\]"
        item chains/$index/domain [expr {$count > 0 && [llength $mixed] == 0}] "all on $clock; others: [lrange $mixed 0 3]"
        set last [expr {$count > 0 ? [[lindex $flops end] getName] : ""}]
        item chains/$index/end [expr {$count > 0 && ![string match *first_stage* $last]}] "ends on $last"
    }
    set scan_flops 0
    set plain_flops {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan_flops
        } elseif {[string match DFFH* $master]} {
            lappend plain_flops [$inst getName]
        }
    }
    item chains/complete [expr {$total == $scan_flops}] "$total of $scan_flops scan flops on the chains"
    item chains/swapped [expr {[llength $plain_flops] == 0}] "flops left unswapped: [lrange $plain_flops 0 3]"
}

# Utilization of the standard cells
proc cell_utilization {} {
    set area 0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![$master isFiller]} {
            set area [expr {$area + $size}]
        }
    }
    set core [$::block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [expr {100.0 * $area / ($core_area - $macro_area)}]
}

if {$::env(LEVEL) eq "port"} {
    set ratio [expr {$core_height / $core_width}]
    item outline/aspect [expr {abs($ratio - 2.0) <= 0.04}] [format "core %.2f x %.2f um, height/width %.3f (plan 2.0)" $core_width $core_height $ratio]
    set utilization [cell_utilization]
    item utilization [expr {$utilization >= 50.0 && $utilization <= 70.0}] [format "%.1f%% of the core (54%% at the floorplan, up to 70%% after repair)" $utilization]
    check_sides {rx_clk west rx_t* west rec_* east cfg_* east stat_* east core_clk east rst_* north test_mode north scan_* north}
    set clock_pin [$block findBTerm core_clk]
    set clock_y [um [[$clock_pin getBBox] yMin]]
    item pins/core_clk_end [expr {$clock_y >= $die_height - 5.0}] [format "core_clk at y %.1f of %.1f um (north end)" $clock_y $die_height]
    check_pin_layers M6
    check_chains {0 rx_clk 1 rx_clk 2 rx_clk 3 core_clk}
} else {
    set utilization [cell_utilization]
    item utilization [expr {$utilization >= 40.0 && $utilization <= 75.0}] [format "%.1f%% of the free core" $utilization]
    check_sides {rx0_* west rx1_* west rx2_* west rx3_* west rx_clk* west tod* east ev_* east reg_* north scan_* north test_mode north core_clk north cfg_clk north test_clk north rst_* north}
    check_pin_layers M7

    # Partitions: a west column, ports 0 to 3 north to south, 1:2, channels of 12 um at most
    set previous ""
    foreach index {0 1 2 3} {
        set inst [$block findInst u_port$index]
        if {$inst eq "NULL"} {
            item partitions/u_port$index 0 "missing"
            continue
        }
        set box [$inst getBBox]
        set ratio [expr {double([$box getDY]) / [$box getDX]}]
        item partitions/u_port$index/aspect [expr {abs($ratio - 2.0) <= 0.06}] [format "height/width %.3f" $ratio]
        item partitions/u_port$index/west [expr {[um [$box xMin]] - [um [$core xMin]] <= 10.0}] [format "x %.1f um" [um [$box xMin]]]
        if {$previous ne ""} {
            set gap [um [expr {[$previous yMin] - [$box yMax]}]]
            item partitions/u_port$index/channel [expr {$gap >= 0.0 && $gap <= 12.0}] [format "%.1f um below u_port[expr {$index - 1}]" $gap]
        }
        set previous $box
    }

    # SRAMs: a column of four per bank flush with the south core edge, banks 0 and 2 mirrored
    set srams 0
    set wrong {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
            continue
        }
        incr srams
        if {![regexp {u_bank(\d)} [$inst getName] -> bank]} {
            lappend wrong "[$inst getName]:no bank"
            continue
        }
        set orient [$inst getOrient]
        set mirrored [expr {$orient in {MY R180}}]
        if {$mirrored != ($bank % 2 == 0)} {
            lappend wrong "[$inst getName]:$orient"
        }
    }
    item srams/count [expr {$srams == 16}] "$srams table SRAMs"
    item srams/orientation [expr {[llength $wrong] == 0}] "banks 0 and 2 mirrored; wrong: [lrange $wrong 0 3]"
    set lowest {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend lowest [um [[$inst getBBox] yMin]]
        }
    }
    set bottom [expr {[llength $lowest] ? [tcl::mathfunc::min {*}$lowest] : -1}]
    item srams/south [expr {$bottom >= 0 && abs($bottom - [um [$core yMin]]) <= 1.0}] [format "lowest SRAM at y %.2f um, core edge %.2f um" $bottom [um [$core yMin]]]

    # Keep-outs around the macros
    set halos 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
            incr halos
        }
    }
    set blockages [llength [$block getBlockages]]
    item keepouts [expr {$halos + $blockages > 0}] "$halos macro halos, $blockages placement blockages"

    check_chains {16 core_clk 17 core_clk 18 core_clk 19 cfg_clk}
}

puts "targets: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
