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

# Views at two input slews
# The view's setup and hold values are scalars, taken at one slew on every
# input. An ideal slew gives the largest hold value and the smallest setup
# value, and in run top-fourth-eco the top met setup into u_port2/rec_pop by
# 14.5 ps on the view while flat timing missed it by 35.7 ps, because the
# top's wire reached the pin at 109 ps and the partition's first buffer then
# took 86 ps. So a second view is written with every data input at the slew
# limit below, and its setup and recovery values replace those of the first.
write_timing_model -library_name qfm_port_$corner -cell_name qfm_port \
    $abstract_dir/qfm_port_$corner.lib
set input_slew_limit 80
set clock_inputs {core_clk rx_clk}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_inputs} {
        lappend data_inputs $port
    }
}
set_input_transition $input_slew_limit $data_inputs
set slow_view $reports/qfm_port_${corner}_slow_inputs.lib
write_timing_model -library_name qfm_port_$corner -cell_name qfm_port $slow_view

# Late checks from the slow view
# A check group holds a rise constraint, a fall constraint or both (the
# resets' recovery checks have a rise constraint only).
set check_pattern {(timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : ((?:setup|recovery)_\w+);)((?:\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\("[^"]+"\);\s*\})+)}
set constraint_head {_constraint\(scalar\) \{\s*values\("}
set constraint_value {[^"]+}
proc constraint_values {block} {
    set values [dict create]
    foreach edge {rise fall} {
        if {[regexp "${edge}${::constraint_head}(${::constraint_value})" $block match value]} {
            dict set values $edge $value
        }
    }
    return $values
}
proc check_values {view} {
    set values [dict create]
    set pin_pattern {\n *pin\("([^"]+)"\) \{}
    set starts [regexp -all -inline -indices $pin_pattern $view]
    foreach {whole name} $starts {
        set pin [string range $view {*}$name]
        set from [lindex $whole 1]
        set body [string range $view $from end]
        set following [regexp -inline -indices -start 1 $pin_pattern $body]
        if {[llength $following]} {
            set body [string range $body 0 [lindex $following 0 0]]
        }
        foreach {match head related type block} [regexp -all -inline $::check_pattern $body] {
            dict set values $pin,$related,$type [constraint_values $block]
        }
    }
    return $values
}
set channel [open $slow_view]
set slow [check_values [read $channel]]
close $channel
set channel [open $abstract_dir/qfm_port_$corner.lib]
set view [read $channel]
close $channel
set ideal [check_values $view]
if {[lsort [dict keys $slow]] ne [lsort [dict keys $ideal]]} {
    error "abstract: the two views have different setup and recovery checks"
}
if {![dict size $ideal]} {
    error "abstract: no setup or recovery check found in the view"
}

# Raw resets
# The top bounds each raw reset from its own port to the partitions' reset
# pins with set_max_delay -ignore_clock_latency, and flat timing bounds it
# the same way through to the partition's synchronizers. write_timing_model
# takes a reset pin's setup value against the partition's clock pin, so the
# value counts the partition's own clock insertion (about 180 ps at SS) as
# credit that the bound does not give. In run sixth-make-signoff the top met
# the bound into u_port3/rst_core_n by 161.0 ps while flat timing missed it
# by 24.2 ps, and the top's repair never saw the path. Each raw reset pin's
# value is therefore the delay from the pin to each check plus that check's
# margin, with no clock latency, at the slow view's input slew: the bound
# that the top applies at the pin is then the one that flat timing applies
# at the check. Every end that a raw reset reaches must lie under its bound.
# The values are taken without the SDC's derates, as write_timing_model
# takes the view's other arcs and as the read-back measures them.
if {![info exists ::env(RAW_RESETS)] || ![llength $::env(RAW_RESETS)]} {
    error "abstract: RAW_RESETS names no reset input"
}
unset_timing_derate
set reset_values [dict create]
foreach name $::env(RAW_RESETS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "abstract: no input $name"
    }
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 4]
        foreach end $ends {
            set clock_edge [$end target_clk_edge]
            if {$clock_edge eq "NULL"} {
                continue
            }
            if {![$end is_path_delay]} {
                error "abstract: $name reaches [get_full_name [$end pin]] outside a max delay bound"
            }
            set start [[[$end path] start_path] arrival]
            set value [expr {([$end data_arrival_time] - $start + [$end margin]) * 1e12}]
            set key $name,[get_full_name [$clock_edge clock]]
            if {![dict exists $reset_values $key $edge] || [dict get $reset_values $key $edge] < $value} {
                dict set reset_values $key $edge $value
            }
        }
    }
}
set reset_checks 0
set carried {}
foreach key [dict keys $slow] {
    lassign [split $key ,] pin related type
    if {$pin ni $::env(RAW_RESETS)} {
        continue
    }
    foreach edge [dict keys [dict get $slow $key]] {
        if {![dict exists $reset_values $pin,$related $edge]} {
            error "abstract: the view checks $pin $edge against $related, and no bounded path does"
        }
        dict set slow $key $edge [format %.5f [dict get $reset_values $pin,$related $edge]]
        lappend carried $pin,$related,$edge
        incr reset_checks
    }
}
dict for {key edges} $reset_values {
    foreach edge [dict keys $edges] {
        if {"$key,$edge" ni $carried} {
            error "abstract: [lindex [split $key ,] 0] $edge reaches a check on [lindex [split $key ,] 1] that the view does not carry"
        }
    }
}
puts "abstract: $reset_checks raw reset checks without the clock latency"

# Input slew limit
# The view's pins have no slew limit of their own, so the top would see none
# on the wires into a partition (in run top-second-gds 46 inputs reached
# more than 320 ps). Each data input gets the slew at which its setup was
# taken, which the top's repair and sign-off's slew check then hold. The
# clock inputs keep 200 ps, because their slew is the tree's.
set pin_pattern {(\n( *)pin\("([^"]+)"\) \{\n *direction : input;\n)}
set edited {}
set start 0
set pin {}
set limited 0
set replaced 0
set marks [regexp -all -inline -indices "$pin_pattern|$check_pattern" $view]
foreach {whole pin_whole indent name head related type block} $marks {
    if {[lindex $pin_whole 0] >= 0} {
        set pin [string range $view {*}$name]
        append edited [string range $view $start [lindex $pin_whole 1]]
        set start [expr {[lindex $pin_whole 1] + 1}]
        if {$pin ni {VDD VSS}} {
            set limit [expr {$pin in $clock_inputs ? 200 : $input_slew_limit}]
            append edited "[string range $view {*}$indent]  max_transition : $limit;\n"
            incr limited
        }
        continue
    }
    set key $pin,[string range $view {*}$related],[string range $view {*}$type]
    set late [dict get $slow $key]
    set constraints [string range $view {*}$block]
    if {[lsort [dict keys $late]] ne [lsort [dict keys [constraint_values $constraints]]]} {
        error "abstract: the two views have different edges for $key"
    }
    dict for {edge value} $late {
        regsub "(${edge}${constraint_head})${constraint_value}" $constraints "\\1$value" constraints
    }
    append edited [string range $view $start [expr {[lindex $block 0] - 1}]] $constraints
    set start [expr {[lindex $block 1] + 1}]
    incr replaced
}
append edited [string range $view $start end]
if {$limited == 0} {
    error "abstract: no input pin found for the slew limit"
}
if {$replaced != [dict size $ideal]} {
    error "abstract: $replaced of [dict size $ideal] setup and recovery checks replaced"
}
set channel [open $abstract_dir/qfm_port_$corner.lib w]
puts -nonewline $channel $edited
close $channel
puts "abstract: $replaced setup and recovery checks at $input_slew_limit ps, slew limits on $limited inputs"

# Layout view
# Layers that the partition uses are blocked whole, so the top routes over
# it on M7 only and its M5 and M6 straps stop at the halo.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/qfm_port.lef
}
