# Procedures common to the own sign-off scripts

source flow/common/kit.tcl

set passed 0
set failed 0
set checks_dir build/checks
if {[info exists ::env(CHECKS_DIR)]} {
    set checks_dir $::env(CHECKS_DIR)
}

# Results
proc item {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name  $detail"
    } else {
        incr ::failed
        puts "FAIL  $name  $detail"
    }
}

proc info_line {name detail} {
    puts "INFO  $name  $detail"
}

proc finish {} {
    puts "$::check_name: $::passed passed, $::failed failed"
    flush stdout
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# A check that cannot run fails with the reason, and nothing else is judged.
proc stop {name detail} {
    if {[info exists ::env(SESSION)]} {
        set name $name/$::env(SESSION)
    }
    item $name 0 $detail
    finish
}

proc need_file {path} {
    if {![file readable $path]} {
        stop inputs "$path is missing"
    }
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop inputs "$name is not set"
    }
    return $::env($name)
}

# Sessions
# Each mode and corner is timed in a session of its own, because a second
# corner leaks its clock-to-output into the first and OpenSTA holds one SDC.
# The parent starts the sessions, up to THREADS at once, and counts their
# lines. A session that ends without its count line has crashed.
proc run_sessions {tool sessions} {
    set script tests/signoff/$::check_name.tcl
    set width 4
    if {[info exists ::env(THREADS)]} {
        set width [expr {min($::env(THREADS), 4)}]
    }
    set log_dir $::checks_dir/$::check_name
    file mkdir $log_dir
    set pending $sessions
    while {[llength $pending]} {
        set running {}
        foreach session [lrange $pending 0 [expr {$width - 1}]] {
            set label {}
            foreach key {SCOPE MODE CORNER} {
                if {[dict exists $session $key]} {
                    lappend label [dict get $session $key]
                }
            }
            set label [join $label /]
            set log $log_dir/[string map {/ _} $label].log
            set settings [list SESSION=$label]
            dict for {key value} $session {
                lappend settings $key=$value
            }
            set command [concat env {*}$settings $tool]
            if {[file tail $tool] eq "openroad"} {
                lappend command -no_init -no_splash -exit -threads 1 $script
            } else {
                lappend command -no_init -no_splash -exit $script
            }
            # sh keeps the session's output in its log and hands back its exit status.
            set channel [open |[list sh -c {"$@" > "$0" 2>&1; echo $?} $log {*}$command] r]
            lappend running [list $label $log $channel]
        }
        set pending [lrange $pending $width end]
        foreach entry $running {
            lassign $entry label log channel
            set status [string trim [read $channel]]
            if {[catch {close $channel}] || ![string is integer -strict $status]} {
                set status 1
            }
            collect_session $label $log $status
        }
    }
    finish
}

proc collect_session {label log status} {
    set handle [open $log]
    set counted 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^(PASS|FAIL)  } $line -> verdict]} {
            puts $line
            if {$verdict eq "PASS"} {
                incr ::passed
            } else {
                incr ::failed
            }
        } elseif {[string match "INFO  *" $line] || [string match "NOTE  *" $line]} {
            puts $line
        } elseif {[regexp {^\S+: (\d+) passed, (\d+) failed$} $line -> good bad]} {
            set counted 1
        }
    }
    close $handle
    if {!$counted} {
        item session/$label 0 "ended without its count line (exit $status), see $log"
    } elseif {$status != 0 && $bad == 0} {
        item session/$label 0 "exit $status with no failed item, see $log"
    }
}

# Domain of a clock pin
# The walk goes up the clock network to the top's clock mux or to a port. A
# pin inside a partition copy also keeps the last pin above the copy, where
# its own tree begins.
set mux_domains {
    u_core_clock_mux core_clk u_cfg_clock_mux cfg_clk
    u_rx_clock_mux0 rx_clk0 u_rx_clock_mux1 rx_clk1 u_rx_clock_mux2 rx_clk2 u_rx_clock_mux3 rx_clk3
}
set traced [dict create]

proc partition_of {name} {
    if {[regexp {^(u_port\d)/} $name -> instance]} {
        return $instance
    }
    return top
}

proc clock_driver {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set driver ""
    while {[$edges has_next]} {
        set edge [$edges next]
        set from [$edge from_pin]
        if {[sta::is_clock $from]} {
            set driver $from
            break
        }
    }
    $edges finish
    return $driver
}

proc trace_clock {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::traced $name]} {
        return [dict get $::traced $name]
    }
    set driver [clock_driver $pin]
    set level [partition_of $name]
    if {$driver eq ""} {
        set result [list $name ""]
    } else {
        set driver_name [get_full_name $driver]
        set boundary ""
        if {$level ne "top" && [partition_of $driver_name] ne $level} {
            set boundary $driver
        }
        set domain ""
        foreach {mux clock} $::mux_domains {
            if {[string match $mux.* $driver_name]} {
                set domain $clock
            }
        }
        if {$domain eq ""} {
            lassign [trace_clock $driver] domain upstream
            if {$boundary eq ""} {
                set boundary $upstream
            }
        }
        set result [list $domain $boundary]
    }
    dict set ::traced $name $result
    return $result
}

# Liberty
# The kit's ICG views make the clock arc conditional on ENA or SE, and
# OpenSTA then passes no edge through a gate that case analysis holds open,
# which leaves its registers untimed. We read copies without that condition.
proc corner_libs {corner} {
    set copies $::checks_dir/liberty
    file mkdir $copies
    set result {}
    foreach lib $::libs($corner) {
        if {![string match *SEQ* $lib]} {
            lappend result $lib
            continue
        }
        set copy $copies/[file tail $lib]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
            set input [open $lib]
            set text [read $input]
            close $input
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {$count == 0} {
                stop inputs "no ICG clock condition found in $lib"
            }
            # Sessions in parallel may write the same copy, and a rename is atomic.
            set output [open $copy.[pid] w]
            puts -nonewline $output $text
            close $output
            file rename -force $copy.[pid] $copy
        }
        lappend result $copy
    }
    return $result
}

proc read_corner_libs {corner} {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

# SPEF names use their own divider, which the reader must be told.
proc read_parasitics {spef {path ""}} {
    need_file $spef
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    sta::set_path_divider /
}

# Design loading
# SCOPE is flat (the top with the four partition copies linked in), qfm_port
# or qfm_top, each read from a sign-off run folder. In openroad a level can
# also come from a database (ODB) with SPEF or estimated parasitics.
set partition_instances {u_port0 u_port1 u_port2 u_port3}

proc load_design {scope corner} {
    if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
        load_database $scope $corner
        return
    }
    set port_run [need_env PORT_RUN]
    set top_run [need_env TOP_RUN]
    read_corner_libs $corner
    switch $scope {
        flat {
            need_file $port_run/layout/final.v
            need_file $top_run/layout/final.v
            read_verilog $port_run/layout/final.v
            read_verilog $top_run/layout/final.v
            link_design qfm_top
            # Read level by level, a net across a partition pin would get
            # neither level's wire (668 drivers without parasitics in run
            # top-second-gds), so both sides of each such net are joined
            # into the top's file first.
            need_file $port_run/parasitics/$corner.spef
            need_file $top_run/parasitics/$corner.spef
            set tag $corner
            if {[info exists ::env(SESSION)]} {
                set tag $::env(SESSION)_$corner
            }
            set stitched [file join $::checks_dir spef $tag]
            file mkdir $stitched
            if {[catch {exec python3 tests/signoff/stitch_spef.py $top_run/parasitics/$corner.spef \
                    $port_run/parasitics/$corner.spef $stitched/top.spef $stitched/port.spef \
                    {*}$::partition_instances} message]} {
                stop inputs "joining the parasitics failed: $message"
            }
            info_line parasitics $message
            foreach instance $::partition_instances {
                read_parasitics $stitched/port.spef $instance
            }
            read_parasitics $stitched/top.spef
        }
        qfm_port {
            need_file $port_run/layout/final.v
            read_verilog $port_run/layout/final.v
            link_design qfm_port
            read_parasitics $port_run/parasitics/$corner.spef
        }
        qfm_top {
            set abstract build/qfm_port/abstract/qfm_port_$corner.lib
            need_file $abstract
            need_file $top_run/layout/final.v
            read_liberty $abstract
            read_verilog $top_run/layout/final.v
            link_design qfm_top
            read_parasitics $top_run/parasitics/$corner.spef
        }
        default {
            stop inputs "unknown scope $scope"
        }
    }
}

proc load_database {scope corner} {
    if {[info commands ::ord::get_db] eq ""} {
        stop inputs "a database needs openroad"
    }
    need_file $::env(ODB)
    read_corner_libs $corner
    if {$scope eq "qfm_top"} {
        set abstract build/qfm_port/abstract/qfm_port_$corner.lib
        need_file $abstract
        read_liberty $abstract
    }
    read_db $::env(ODB)
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_parasitics $::env(SPEF)
    } else {
        estimate_parasitics -placement
        puts "NOTE  parasitics estimated from placement, not extracted"
    }
}

# Constraints as sign-off reads them
proc read_mode_sdc {level mode corner} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]
    set ::clock_tree_built 1
    set sdc flow/sdc/${level}_$mode.sdc
    need_file $sdc
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
