# Partition abstract for the top, one corner a session

# A routed partition is timed with its built trees and extracted wires.
set routed [expr {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
source flow/common/open.tcl

set corner $::env(CORNERS)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

if {[llength $corner] != 1} {
    error "abstract: one corner a session, got $corner"
}
if {![info exists ::env(NO_DRIVING_CELL)]} {
    error "abstract: the views need the partition's SDC without its driving cell"
}
if {![info exists ::env(TEST_ARCS)]} {
    error "abstract: the views need the partition's SDC with the test controls free"
}

# Test arcs
# The functional SDC holds the test controls and scan inputs at 0. That also
# removes the scan arcs, because each chain's last flop reaches scan_out
# through a gate that test_mode holds low, and the top's shift mode times
# its chains through these views. So scan_en and the scan inputs are
# released, and test_mode stays at 0 on every load but those gates: at the
# reset synchronizers' bypass it would otherwise add the test-mode reset
# paths to every register, which the top's functional mode must not time.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
set test_loads {}
set pending [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } elseif {![string match scan_out_gate_* [$inst getName]]} {
            lappend test_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {![llength $test_loads]} {
    error "abstract: no test_mode loads found"
}
set_case_analysis 0 $test_loads

if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_IN)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name qfm_port_$corner -cell_name qfm_port \
    $abstract_dir/qfm_port_$corner.lib

# Input slew limit
# The view's setup and hold values are scalars, taken with an ideal input
# slew, and its pins have no slew limit, so the top saw no limit on the
# wires into a partition: in run top-second-gds 46 inputs reached more than
# 320 ps, up to 751 ps at u_port3/scan_in[2], which only flat timing showed.
# Each signal input gets a limit of 200 ps, which the top's repair and
# sign-off's slew check then hold, and which leaves the partition's own wire
# to its first cell inside the kit's 320 ps.
set input_slew_limit 200
set channel [open $abstract_dir/qfm_port_$corner.lib]
set view [read $channel]
close $channel
set limited 0
set pattern {(\n( *)pin\("([^"]+)"\) \{\n *direction : input;\n)}
set edited {}
set start 0
foreach {match whole indent name} [regexp -all -inline -indices $pattern $view] {
    set pin [string range $view {*}$name]
    append edited [string range $view $start [lindex $whole 1]]
    set start [expr {[lindex $whole 1] + 1}]
    if {$pin ni {VDD VSS}} {
        append edited "[string range $view {*}$indent]  max_transition : $input_slew_limit;\n"
        incr limited
    }
}
append edited [string range $view $start end]
if {$limited == 0} {
    error "abstract: no input pin found for the slew limit"
}
set channel [open $abstract_dir/qfm_port_$corner.lib w]
puts -nonewline $channel $edited
close $channel
puts "abstract: slew limit of $input_slew_limit ps on $limited inputs"

# Layout view
# Layers that the partition uses are blocked whole, so the top routes over
# it on M7 only and its M5 and M6 straps stop at the halo.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/qfm_port.lef
}
