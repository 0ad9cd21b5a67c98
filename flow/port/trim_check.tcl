# Hold behind the trimmed buffers and the stage's figures, one mode a run

set mode_sdc $::env(SDC)
unset ::env(SDC)
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/parasitics.tcl
set block [ord::get_db_block]

read_routed $::env(SPEF_IN)
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Former loads of the trimmed buffers
set loads {}
set handle [open $::env(TRIM_LIST_IN)]
while {[gets $handle line] >= 0} {
    lassign $line name master area pins
    if {[$block findInst $name] ne "NULL"} {
        error "trim check: $name is still in the database"
    }
    lappend loads {*}$pins
}
close $handle

# Hold slack at each load by corner
# The slack query comes first, since it brings the required times at the
# pin up to date and the path iterator does not.
set found [dict create]
foreach name $loads {
    set pin [get_pins $name]
    if {abs([get_property $pin slack_min]) > 1e6} {
        continue
    }
    set worst [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            set corner [lindex [$path tag] 1]
            set slack [expr {[$path slack] * 1e12}]
            if {abs($slack) < 1e6 && (![dict exists $worst $corner] || $slack < [dict get $worst $corner])} {
                dict set worst $corner $slack
            }
        }
        $paths finish
    }
    dict for {corner slack} $worst {
        dict lappend found $corner [list $slack $name]
    }
}

# Report
set misses 0
set handle [open $reports/$::env(STAGE)_trim.rpt w]
puts $handle "[llength $loads] former load pins of trimmed buffers, hold margin $::env(HOLD_MARGIN) ps"
foreach corner $corners {
    set scene [get_scenes $corner]
    puts $handle [format "\n%s: design hold %.1f ps, setup %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    if {![dict exists $found $corner]} {
        puts $handle "no hold path through a former load"
        continue
    }
    set entries [lsort -real -index 0 [dict get $found $corner]]
    puts $handle [format "%d timed loads, worst %.1f ps, the tightest:" [llength $entries] [lindex $entries 0 0]]
    foreach entry [lrange $entries 0 9] {
        puts $handle [format "%8.1f  %s" {*}$entry]
    }
    foreach entry $entries {
        if {[lindex $entry 0] < $::env(HOLD_MARGIN)} {
            incr misses
        }
    }
}
close $handle

set parasitics extracted
source flow/common/report.tcl

if {$misses} {
    error "trim check: $misses hold slacks behind trimmed buffers are under the $::env(HOLD_MARGIN) ps margin"
}
