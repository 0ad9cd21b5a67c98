# Port arcs of the final layout at one corner, from the hand-off views

source flow/common/kit.tcl
source flow/views/arcs.tcl

set design $::env(DESIGN)
set latency_free_inputs $::env(RAW_RESETS)
set corner $::env(CORNER)
set failed 0

proc item {ok name detail} {
    puts [format "%s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failed
    }
}

# Design
suppress_msg 1212
foreach lib [concat $libs($corner) $::env(EXTRA_LIBS)] {
    read_liberty $lib
}
if {$design eq "qfm_top"} {
    foreach lib $macro_libs {
        read_liberty $lib
    }
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Parasitics
# Every driver whose net reaches a load must be annotated. The tree's dummy
# loads (clkload*) drive no net, and unread inputs have no wire.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $report \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            lappend missing $name
            continue
        }
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {$loads > 0} {
            lappend missing $name
        }
    }
}
if {![regexp {Found (\d+) unannotated drivers} $report]} {
    item 0 spef/$corner "no annotation report"
} else {
    item [expr {[llength $missing] == 0}] spef/$corner \
        "[llength $missing] drivers with loads and no parasitics [lrange $missing 0 4]"
}

# Constraints
# write_timing_model sets port delays, loads and derates aside, and the
# views are written without the driving cell, so all four stay out here.
set skipped {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $skipped {
    rename $command ::kept_$command
    proc ::$command args {}
}
read_sdc $::env(SDC)
foreach command $skipped {
    rename ::$command {}
    rename ::kept_$command ::$command
}
unset_timing_derate
set_propagated_clock [all_clocks]

# Test controls that the view's writer left free
# The partition's abstract is written with the scan inputs and scan_en free
# and with test_mode free only at the scan output gates, so that its scan
# arcs reach the top (flow/top/abstract.tcl). test_mode is then held at
# each of its other loads, found through its buffers.
if {$::env(TEST_FREE) ne ""} {
    unset_case_analysis [get_ports $::env(TEST_FREE)]
}
if {$::env(TEST_MODE_FREE_AT) ne ""} {
    unset_case_analysis [get_ports test_mode]
    set held {}
    set pending [get_nets test_mode]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend pending {*}[get_nets -quiet -of_objects \
                    [get_pins -of_objects $cell -filter "direction==output"]]
            } elseif {![string match $::env(TEST_MODE_FREE_AT) [get_full_name $cell]]} {
                lappend held $pin
            }
        }
    }
    set_case_analysis 0 $held
    puts "layout_arcs: test_mode held at [llength $held] loads"
}

# Input slews
# A view that limits the slew on an input took its setup values at that
# limit (flow/top/abstract.tcl), so setup is measured there, hold at an
# ideal edge.
set channel [open $::env(VIEW)]
set view [read $channel]
close $channel
set slews [dict create]
foreach {match name limit} [regexp -all -inline \
        {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $view] {
    dict set slews $name $limit
}

set inputs [data_inputs]
if {[dict size $slews]} {
    set arcs [input_arcs [dict create] $inputs hold]
    foreach port $inputs {
        set name [get_full_name $port]
        if {[dict exists $slews $name]} {
            set_input_transition [dict get $slews $name] $port
        }
    }
    set arcs [input_arcs $arcs $inputs setup]
    set_input_transition 0 $inputs
} else {
    set arcs [input_arcs [dict create] $inputs {setup hold}]
}
set arcs [output_arcs $arcs [all_outputs]]
foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    dict set arcs [list clock $source - [get_full_name $clock]] [get_property $clock period]
}

write_arcs $arcs $::env(ARCS_OUT)
puts "layout_arcs: [dict size $arcs] arcs at $corner, setup slew limits on [dict size $slews] inputs"
if {[dict size $arcs] == 0} {
    item 0 arcs/$corner "no port arc found"
}
exit [expr {$failed > 0}]
