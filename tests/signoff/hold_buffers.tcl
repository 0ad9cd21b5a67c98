# Hold-buffer area by level, mode and class

set check_name hold_buffers
source tests/signoff/common.tcl

if {![info exists ::env(SESSION)]} {
    set sessions {}
    foreach scope {qfm_port qfm_top} {
        set variable [string toupper [string range $scope 4 end]]
        if {![info exists ::env(${variable}_ODB)]} {
            item inputs/$scope 0 "${variable}_ODB is not set"
            continue
        }
        foreach mode {func shift} {
            set session [dict create SCOPE $scope MODE $mode CORNER FF ODB $::env(${variable}_ODB)]
            if {[info exists ::env(${variable}_SPEF)]} {
                dict set session SPEF $::env(${variable}_SPEF)
            }
            lappend sessions $session
        }
    }
    run_sessions openroad $sessions
}

set scope $::env(SCOPE)
set mode $::env(MODE)
set check_name hold_buffers/$scope/$mode
load_design $scope FF
read_mode_sdc $scope $mode FF

set limit [dict get {qfm_port 8.0 qfm_top 10.0} $scope]
set pattern hold*
if {[info exists ::env(HOLD_PATTERN)]} {
    set pattern $::env(HOLD_PATTERN)
}

# Cell areas
# Standard-cell area leaves out macros, partitions, taps and fill.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set hold_buffers {}
set strangers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            dict set hold_buffers [$inst getName] $area
        } else {
            lappend strangers "[$inst getName]:[$master getName]"
        }
    }
}
item names/$scope/$mode [expr {[llength $strangers] == 0 && [dict size $hold_buffers] > 0}] \
    "[dict size $hold_buffers] buffers named $pattern, other cells under that name: [lrange $strangers 0 4]"

# Functional domain of a register
# In shift every register runs on test_clk, so the domain comes from the
# clock mux or the port that its clock passes.
proc register_domain {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
    if {$clock_pin eq ""} {
        return ""
    }
    return [lindex [trace_clock $clock_pin] 0]
}

proc is_boundary {pin} {
    if {[$pin is_top_level_port]} {
        return 1
    }
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "qfm_port"}]
}

proc is_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_names}]
}

# Classes
# A buffer takes the first class that any hold path through it has:
# macro (ends on an SRAM pin), boundary (starts or ends at a port or a
# partition pin), shift (between functional domains, timed only in shift),
# then other.
set classes [dict create macro 0.0 boundary 0.0 shift 0.0 other 0.0]
set counts [dict create macro 0 boundary 0 shift 0 other 0]
set untimed 0
dict for {name area} $hold_buffers {
    set input [get_pins $name/A]
    set ends [find_timing_paths -path_delay min -through $input -group_path_count 20 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        incr untimed
        continue
    }
    set rank 3
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[is_macro $finish]} {
            set rank 0
            break
        }
        if {[is_boundary $start] || [is_boundary $finish]} {
            set rank [expr {min($rank, 1)}]
        } elseif {$mode eq "shift" && [register_domain $start] ne [register_domain $finish]} {
            set rank [expr {min($rank, 2)}]
        }
    }
    set class [lindex {macro boundary shift other} $rank]
    dict set classes $class [expr {[dict get $classes $class] + $area}]
    dict incr counts $class
}

# Results
set mode_area 0.0
set split {}
foreach class {macro boundary shift other} {
    set mode_area [expr {$mode_area + [dict get $classes $class]}]
    lappend split [format "%s %.1f um2 (%d)" $class [dict get $classes $class] [dict get $counts $class]]
}
set share [expr {100.0 * $mode_area / $cell_area}]
item area/$scope/$mode [expr {$share <= $limit}] [format "%.1f um2 = %.2f%% of %.1f um2 of cells (limit %.0f%%), %s" \
    $mode_area $share $cell_area $limit [join $split ", "]]
info_line untimed/$scope/$mode "$untimed hold buffers carry no hold path in $mode"

# Every hold buffer counts once against the budget, whichever mode needs it.
if {$mode eq "func"} {
    set total 0.0
    dict for {name area} $hold_buffers {
        set total [expr {$total + $area}]
    }
    set share [expr {100.0 * $total / $cell_area}]
    item area/$scope/all [expr {$share <= $limit}] [format "%.1f um2 = %.2f%% of cells (limit %.0f%%), %d buffers" \
        $total $share $limit [dict size $hold_buffers]]
}

finish
