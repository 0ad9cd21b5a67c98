# Flat timing of the top with its four partition copies, by mode and corner

set check_name flat_timing
source tests/signoff/common.tcl

if {![info exists ::env(SESSION)]} {
    set sessions {}
    foreach corner {SS FF} {
        foreach mode {func shift} {
            lappend sessions [dict create MODE $mode CORNER $corner]
        }
    }
    run_sessions sta $sessions
}

set mode $::env(MODE)
set corner $::env(CORNER)
set check_name flat_timing/$mode/$corner
load_design flat $corner
read_mode_sdc qfm_top $mode $corner

# Partition exceptions
# The top's SDC sees each partition as a block, so the crossings inside a
# copy get the bounds of the partition's own SDC here, under the copy's
# instance name and with its rx clock.
if {$mode eq "func"} {
    foreach index {0 1 2 3} {
        set inside u_port$index
        set rx_clock [get_clocks rx_clk$index]
        set core_clock [get_clocks core_clk]

        set first_stages [get_pins $inside/*_sync.first_stage*/D]
        set_max_delay 1000 -ignore_clock_latency -to $first_stages
        set_false_path -hold -to $first_stages

        set entries [get_cells $inside/u_rec_fifo.entries*]
        set_max_delay 1000 -ignore_clock_latency -from $entries -to $core_clock
        set_false_path -hold -from $entries -to $core_clock

        set held [get_cells $inside/u_config.held*]
        set_max_delay 1000 -ignore_clock_latency -from $held -to $rx_clock
        set_false_path -hold -from $held -to $rx_clock

        set snapshot [get_cells $inside/u_stats.snapshot*]
        set_max_delay 1000 -ignore_clock_latency -from $snapshot -to $core_clock
        set_false_path -hold -from $snapshot -to $core_clock

        # The raw resets run on inside the copy to its own synchronizers.
        foreach {port pin} [list rst_rx${index}_n rst_rx_n rst_core_n rst_core_n] {
            set_max_delay 1000 -ignore_clock_latency -from [get_ports $port] -through [get_pins $inside/$pin]
            set_false_path -hold -from [get_ports $port] -through [get_pins $inside/$pin]
        }
    }
}

# Worst slack
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        item $check/$mode/$corner 0 "no timed path"
        continue
    }
    set worst [lindex $ends 0]
    set slack [expr {[$worst slack] * 1e12}]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set negative [llength [find_timing_paths -path_delay $side -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    item $check/$mode/$corner [expr {$slack >= 0}] \
        [format "worst %.1f ps, %d endpoints below 0, from %s to %s" $slack $negative $start $end]
}

finish
