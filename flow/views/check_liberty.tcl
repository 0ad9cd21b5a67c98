# A block's Liberty view against the arcs of its final layout

source flow/views/arcs.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set failed 0
set passed 0

proc item {ok name detail} {
    puts [format "%s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    incr [expr {$ok ? "::passed" : "::failed"}]
}

set layout [read_arcs $::env(LAYOUT_ARCS)]

# Wrapper
# The view is placed alone in a wrapper with the final netlist's ports, so
# that it is timed as the next level will time it.
set channel [open $::env(NETLIST)]
set ports {}
set inside 0
while {[gets $channel line] >= 0} {
    if {[string match "module $design (*" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} \
            $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)} $line]} {
        break
    }
}
close $channel
if {![llength $ports]} {
    error "check_liberty: no ports of $design in $::env(NETLIST)"
}
set wrapper [file rootname $::env(LAYOUT_ARCS)]_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_view ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    puts $channel "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
}
puts $channel "  $design view ([join [lmap port $ports {string cat . [lindex $port 2] ( [lindex $port 2] )}] {, }]);"
puts $channel "endmodule"
close $channel

suppress_msg 1212
read_liberty $::env(VIEW)
read_verilog $wrapper
link_design ${design}_view

# Clocks of the layout
dict for {key period} $layout {
    lassign $key kind source edge name
    if {$kind eq "clock"} {
        create_clock -name $name -period $period [get_ports $source]
    }
}
set_propagated_clock [all_clocks]

set view [input_arcs [dict create] [data_inputs] {setup hold}]
set view [output_arcs $view [all_outputs]]
dict for {key period} $layout {
    if {[lindex $key 0] eq "clock"} {
        dict set view $key $period
    }
}
write_arcs $view [file rootname $::env(LAYOUT_ARCS)]_view.tsv

# Comparison
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $layout] [dict keys $view]]] {
    lassign $key kind port edge clock
    if {$kind eq "clock"} {
        continue
    }
    if {![dict exists $view $key]} {
        item 0 $kind/$corner/$port/$edge/$clock "missing from the view, layout [format %.1f [dict get $layout $key]] ps"
        continue
    }
    if {![dict exists $layout $key]} {
        item 0 $kind/$corner/$port/$edge/$clock "in the view at [format %.1f [dict get $view $key]] ps, not in the layout"
        continue
    }
    set difference [expr {[dict get $view $key] - [dict get $layout $key]}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $edge $clock [dict get $view $key] [dict get $layout $key]]
    }
    if {abs($difference) > $tolerance} {
        item 0 $kind/$corner/$port/$edge/$clock [format "view %.1f ps, layout %.1f ps, %+.1f ps" \
            [dict get $view $key] [dict get $layout $key] $difference]
    }
}
foreach kind {setup hold clock_to_output} {
    if {![dict exists $worst $kind]} {
        item 0 $kind/$corner "no arc of this kind in the layout or the view"
        continue
    }
    lassign [dict get $worst $kind] difference port edge clock value measured
    puts [format "INFO  %s/%s  largest difference %+.2f ps at %s %s %s (view %.1f, layout %.1f), tolerance %.1f ps" \
        $kind $corner $difference $port $edge $clock $value $measured $tolerance]
}
if {$failed == 0} {
    item 1 liberty/$corner "[dict size $layout] layout arcs within $tolerance ps"
}
puts "check_liberty: $passed passed, $failed failed"
exit [expr {$failed > 0}]
