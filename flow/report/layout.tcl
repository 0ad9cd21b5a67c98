# Outline, pins by edge, supply pins and clock tree of the top's final layout

set check_name layout
source tests/signoff/common.tcl

set run_name [need_env RUN_NAME]
set report_dir [need_env REPORT_DIR]
set def_file [need_env DEF]
set port_lef [need_env PORT_LEF]
need_file $def_file
need_file $port_lef
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $port_lef]] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc microns {value} {
    return [expr {$value / $::dbu}]
}

# Pins by edge
# Each bus gets its edge, layer, bit count, the span of its pin centres
# along the edge and the smallest distance between neighbouring pins.
set buses [dict create]
set edges [dict create]
set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bus [regsub {\[\d+\]$} $name {}]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        if {[$box xMin] <= 0} {
            set edge west
            set along [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set along [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        } elseif {[$box yMin] <= 0} {
            set edge south
            set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
            lappend stray $name
            continue
        }
        dict lappend buses [list $bus $edge $layer] $along
        dict lappend edges $edge $along
    }
}
item pins/edges [expr {[llength $stray] == 0 && [dict size $buses] > 0}] \
    "[dict size $buses] buses, pins off every edge: [lrange $stray 0 4]"

proc closest {positions} {
    set sorted [lsort -real $positions]
    set least ""
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index] - [lindex $sorted [expr {$index - 1}]]}]
        if {$least eq "" || $gap < $least} {
            set least $gap
        }
    }
    return [expr {$least eq "" ? "-" : [format %.3f $least]}]
}

set handle [open $report_dir/pins.rpt w]
puts $handle "# run $run_name: bus, edge, layer, pins, first and last centre along the edge (um), closest pitch (um)"
puts $handle [format "die %.3f %.3f" $die_width $die_height]
foreach key [lsort [dict keys $buses]] {
    lassign $key bus edge layer
    set positions [lsort -real [dict get $buses $key]]
    puts $handle [format "pin %s %s %s %d %.3f %.3f %s" $bus $edge $layer [llength $positions] \
        [lindex $positions 0] [lindex $positions end] [closest $positions]]
}
foreach edge {north east south west} {
    if {[dict exists $edges $edge]} {
        puts $handle [format "edge %s %d %s" $edge [llength [dict get $edges $edge]] [closest [dict get $edges $edge]]]
    } else {
        puts $handle "edge $edge 0 -"
    }
}
close $handle

# Supply pins
# The block's supply pins are its top straps. Each net gets its layer, strap
# count, width, pitch, the first and last strap and their length.
set handle [open $report_dir/supply.rpt w]
puts $handle "# run $run_name: net, layer, straps, width, pitch, first and last centre, extent along the strap (um)"
set supply_found 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set straps [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set vertical [expr {[$box getDY] > [$box getDX]}]
            set width [microns [expr {min([$box getDX], [$box getDY])}]]
            set centre [microns [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
            set low [microns [expr {$vertical ? [$box yMin] : [$box xMin]}]]
            set high [microns [expr {$vertical ? [$box yMax] : [$box xMax]}]]
            dict lappend straps [list $layer $vertical $width $low $high] $centre
        }
    }
    dict for {key centres} $straps {
        lassign $key layer vertical width low high
        set centres [lsort -real $centres]
        set pitch [expr {[llength $centres] > 1 ? ([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1) : 0}]
        puts $handle [format "supply %s %s %s %d %.3f %.3f %.3f %.3f %.3f %.3f" [$bterm getName] $layer \
            [expr {$vertical ? "vertical" : "horizontal"}] [llength $centres] $width $pitch \
            [lindex $centres 0] [lindex $centres end] $low $high]
        incr supply_found
    }
}
close $handle
item supply/pins [expr {$supply_found > 0}] "$supply_found strap groups"

# Clock tree
# Walked from each clock port through buffers, inverters, clock gates and
# the clock muxes to the sinks. A walk that reaches a mux on its test_clk
# input stops there, since beyond it the mux's own domain goes on, so
# test_clk and the core trunk's branches to the rx and cfg muxes end at
# those inputs.
set handle [open $report_dir/clock_tree.tsv w]
puts $handle "# run $run_name: node CLASS DOMAIN X Y NAME, edge DOMAIN X1 Y1 X2 Y2, macro MASTER X1 Y1 X2 Y2 (um)"
puts $handle [format "die 0 0 %.3f %.3f" $die_width $die_height]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "macro %s %.3f %.3f %.3f %.3f" [[$inst getMaster] getName] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set counts [dict create]
set strays {}
foreach root {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk test_clk} {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        item tree/$root 0 "no clock port $root"
        continue
    }
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    puts $handle [format "node port %s %.3f %.3f %s" $root $x $y $root]
    set queue [list [list [$bterm getNet] $root $x $y]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net domain from_x from_y
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin_name [[$iterm getMTerm] getName]
            set name [$inst getName]
            if {[$master isBlock]} {
                set class [expr {$master_name eq "qfm_port" ? "partition_pin" : "sram_pin"}]
                lassign [centre [$iterm getBBox]] x y
                set name $name/$pin_name
            } else {
                lassign [centre [$inst getBBox]] x y
                if {[string match ICG* $master_name]} {
                    set class [expr {$pin_name eq "CLK" ? "gate" : "other"}]
                } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
                    set class [expr {$pin_name eq "CLK" ? "register" : "other"}]
                } elseif {[string match AO22* $master_name] && [string match *clock_mux* $name]} {
                    set class mux
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                    set class buffer
                } else {
                    set class other
                }
            }
            if {$class eq "other"} {
                lappend strays $name/$pin_name
                continue
            }
            if {$class eq "mux" && $pin_name ni {A1 A2}} {
                puts $handle [format "node mux test_clk %.3f %.3f %s" $x $y $name]
                puts $handle [format "edge test_clk %.3f %.3f %.3f %.3f" $from_x $from_y $x $y]
                dict incr counts [list test_clk mux_input]
                continue
            }
            puts $handle [format "node %s %s %.3f %.3f %s" $class $domain $x $y $name]
            puts $handle [format "edge %s %.3f %.3f %.3f %.3f" $domain $from_x $from_y $x $y]
            dict incr counts [list $domain $class]
            if {$class in {buffer gate mux}} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next $domain $x $y]
                }
            }
        }
    }
}
close $handle
item tree/loads [expr {[llength $strays] == 0 && [dict size $counts] > 0}] \
    "[llength $strays] clock net loads that are no clock pin: [lrange $strays 0 4]"

set handle [open $report_dir/clock_tree.rpt w]
puts $handle "# run $run_name: domain, class, count"
foreach key [lsort [dict keys $counts]] {
    puts $handle "tree [join $key { }] [dict get $counts $key]"
}
close $handle

finish
