# Clock trees of the top

source flow/top/open.tcl
source flow/top/clock_taps.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates
# The wrappers instantiate ICGx1 in RVT, whose delay scales from SS to FF
# unlike the LVT tree buffers, and which takes over 100 ps to drive a tree
# root at SS. Every gate becomes an ICGx4 of the main flavour.
foreach inst [$block getInsts] {
    if {[regexp {^ICGx\d+_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$main_flavour]
    }
}

# Clock muxes
# The wrappers' AO22x2 is RVT too. In run top-fourth-eco the core mux took
# 49 ps at SS, and u_rx_clock_mux3 took 97 ps to drive its wire to the
# partition's rx_clk pin, which put that pin 113 ps after the core pins in
# shift. Each mux becomes the main flavour's AO22x2.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "AO22x2_ASAP7_75t_R" && [string match *_clock_mux*.u_mux [$inst getName]]} {
        $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_$main_flavour]
    }
}

# Macro clock pins off the tree
# The tree builder would put the SRAMs and partitions on a macro tree of
# their own and pad the registers against the partitions' abstract. Both
# kinds are hung on the built tree instead, where their timing wants them.
set core_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set sram_clock_pins {}
set port_clock_pins {}
foreach iterm [$core_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $macro_names} {
        lappend sram_clock_pins $iterm
        $iterm disconnect
    } elseif {$master eq "qfm_port"} {
        lappend port_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM and [llength $port_clock_pins] partition clock pins taken off [$core_net getName]"

# Trunk
# A chain of BUFx16f runs from the mux under the north pins to the centre
# of the top's registers, one every trunk_step, and ends in the root of the
# register tree. The builder skips a net that one of its own buffer cells
# drives, so it leaves the trunk alone, and the root is a BUFx24, which is
# not among them, so that the builder works below it.
set clock_buffers [lmap size {8 12f 16f} {string cat BUFx$size _ASAP7_75t_ $main_flavour}]
set trunk_cell [lindex $clock_buffers end]
set root_cell BUFx24_ASAP7_75t_$main_flavour
set trunk_step 100.0
proc centre {pins} {
    set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set register_loads [lmap iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    sta_pin $iterm
}]
set register_centre [centre $register_loads]
lassign [pin_location [get_pins u_core_clock_mux.u_mux/Y]] mux_x mux_y
lassign $register_centre centre_x centre_y
set core_name [$core_net getName]

set register_root [insert_buffer -buffer_cell $root_cell -net [get_nets $core_name] -load_pins $register_loads \
    -location $register_centre -buffer_name core_register_root -net_name core_register_clock]
set register_roots [get_pins [get_full_name $register_root]/A]
set register_root_inst [$block findInst [get_full_name $register_root]]


set trunk_length [expr {abs($centre_x - $mux_x) + abs($centre_y - $mux_y)}]
set trunk_count [expr {int(ceil($trunk_length / $trunk_step))}]
set trunk_loads $register_roots
for {set index [expr {$trunk_count - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {double($index) / $trunk_count}]
    set location [list [expr {$mux_x + $share * ($centre_x - $mux_x)}] [expr {$mux_y + $share * ($centre_y - $mux_y)}]]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets $core_name] -load_pins $trunk_loads \
        -location $location -buffer_name core_trunk_$index -net_name core_trunk_$index]
    set trunk_loads [get_pins [get_full_name $buffer]/A]
}
set trunk_head [$block findInst [get_full_name $buffer]]

# Trees
# The builder balances each gated branch against the plain flops from the
# insertion delay of the gate's own subtree, now that every gate is a strong
# LVT cell, so the gates stay where it puts them.
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Long leaves
# Where flops stand in a narrow column, the builder can give one leaf
# buffer 30 flops over more than 100 um, whose clock pins then miss the
# slew limit after routing. Such a leaf is split along its long side, and
# each half gets a buffer at its centre, the second a copy of the first.
set leaf_reach 70.0
set split_leaves 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        # The builder's dummy loads stay with the first half.
        if {[string match clkload* [[$iterm getInst] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set loads {}
            break
        }
        lappend loads $iterm
    }
    if {[llength $loads] < 2} {
        continue
    }
    set xs [lmap iterm $loads {lindex [iterm_location $iterm] 0}]
    set ys [lmap iterm $loads {lindex [iterm_location $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_reach} {
        continue
    }
    set axis [expr {$width > $height ? 0 : 1}]
    set loads [lsort -real -command [list apply {{axis a b} {
        expr {[lindex [iterm_location $a] $axis] < [lindex [iterm_location $b] $axis] ? -1 : 1}
    }} $axis] $loads]
    set half [expr {[llength $loads] / 2}]
    set first [lrange $loads 0 [expr {$half - 1}]]
    set second [lrange $loads $half end]
    set leaf [$driver getInst]
    set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[input_iterm $leaf] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $second {
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach inst [list $leaf $copy] part [list $first $second] {
        lassign [centre [lmap iterm $part {sta_pin $iterm}]] x y
        $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
        $inst setPlacementStatus PLACED
    }
    incr split_leaves
}
puts "cts: $split_leaves long leaves split"
estimate_parasitics -placement

# Partition branch
# The branch leaves the trunk at its first buffer and runs west, then down
# in BUFx24 stages. Taken from the end of the trunk, it drove 146 um
# unbuffered and reached the pins 16 ps later. A BUFx24 level with the
# middle of the column drives one BUFx24 level with each pair of core_clk
# pins, north and south. Every buffer stands at the west edge of bank 0,
# whose pins face east, and not in the channel beside the partitions: there
# the router took the branch's nets through detours three times their length.
set dbu [$block getDbUnitsPerMicron]
proc place_buffer {name master input location} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}
set port_clock_pins [lsort -command {apply {{a b} {
    expr {[lindex [iterm_location $a] 1] < [lindex [iterm_location $b] 1] ? -1 : 1}
}}} $port_clock_pins]
set sram_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set sram_west [expr {min($sram_west, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set port_x [expr {$sram_west - 2.0}]
set port_y [lindex [centre [lmap iterm $port_clock_pins {sta_pin $iterm}]] 1]
set port_centre [list $port_x $port_y]
lassign [iterm_location [$trunk_head findITerm Y]] tap_x tap_y
set branch_west [expr {abs($tap_x - $port_x)}]
set branch_length [expr {$branch_west + abs($tap_y - $port_y)}]
set branch_count [expr {int(ceil($branch_length / $trunk_step))}]
set branch_net [output_net $trunk_head]
for {set index 1} {$index < $branch_count} {incr index} {
    set run [expr {$branch_length * $index / $branch_count}]
    if {$run <= $branch_west} {
        set location [list [expr {$tap_x + ($port_x < $tap_x ? -$run : $run)}] $tap_y]
    } else {
        set location [list $port_x [expr {$tap_y + ($port_y < $tap_y ? -1 : 1) * ($run - $branch_west)}]]
    }
    set branch_net [place_buffer core_port_branch_$index $root_cell $branch_net $location]
}
set port_net [place_buffer core_port_root $root_cell $branch_net $port_centre]
foreach pair {{0 1} {2 3}} side {south north} {
    set pins [lmap index $pair {lindex $port_clock_pins $index}]
    set pair_y [lindex [centre [lmap iterm $pins {sta_pin $iterm}]] 1]
    set pair_net [place_buffer core_port_$side $root_cell $port_net [list $port_x $pair_y]]
    foreach iterm $pins {
        $iterm connect $pair_net
    }
}
set port_roots [get_pins core_port_root/A]
estimate_parasitics -placement

# rx pin drivers
# Each rx mux drives the wire to its partition's rx_clk pin through a
# BUFx12f beside it, so that the mux sees one short load in both modes.
set rx_driver_cell BUFx12f_ASAP7_75t_$main_flavour
for {set port 0} {$port < 4} {incr port} {
    set rx_pin [get_pins u_port$port/rx_clk]
    insert_buffer -buffer_cell $rx_driver_cell -net [get_nets -of_objects $rx_pin] -load_pins $rx_pin \
        -location [pin_location [get_pins u_rx_clock_mux$port.u_mux/Y]] -buffer_name u_rx_clock_mux$port.rx_driver
}
estimate_parasitics -placement

# Partitions against the registers
# The partitions' own core_clk trees take about port_latency, so the top's
# registers should see the clock that much after the partitions' pins. The
# pins' arrival is taken at their drivers, because the abstract adds its
# own tree to the pin. Only the partition branch is padded, since a pad on
# the register root would push the top's latest flops past the insertion
# limit. Registers that come early are left so, within the block's skew.
set top_flops [top_register_clock_pins core_clk]
set port_latency $::env(PORT_CORE_LATENCY)
set pad_cell BUFx12_ASAP7_75t_$main_flavour
set pad_step 20.0

for {set round 0} {$round < 24} {incr round} {
    set register_latency [mean_arrival $top_flops]
    set port_arrival [mean_arrival [get_pins {core_port_south/Y core_port_north/Y}]]
    set gap [expr {$register_latency - $port_arrival - $port_latency}]
    puts [format "cts: registers %.1f ps, partition pins %.1f ps, gap to plan %.1f ps" \
        $register_latency $port_arrival $gap]
    if {$gap < $pad_step} {
        break
    }
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects [lindex $port_roots 0]] \
        -load_pins $port_roots -location [pin_location [lindex $port_roots 0]] -buffer_name core_port_pad_$round
    estimate_parasitics -placement
}

# Leaf trim
# The builder leaves a few leaf branches well off the rest, mostly where a
# cluster reaches flops far down an SRAM column. The leaf holding the latest
# flop takes its clock one level further up the tree, never above a clock
# gate, and the leaf holding the earliest gets a pad buffer ahead of it. A
# move up stands only if the spread of all the top's flops shrinks, and a
# pad only if the flop that was earliest comes at least 2 ps later while no
# flop comes earlier than it was and none later than the latest, because
# each one also loads the tree above it. Several banks' data registers tie
# for the earliest, so a pad cannot be asked to move the earliest of all. In run top-second-gds, where a pad
# also had to shrink the spread, the loop changed nothing and the top's
# flops spread over 90 ps at this stage (112 ps at sign-off).
proc flop_spread {flops} {
    set latest -1e9
    set earliest 1e9
    foreach pin $flops {
        set time [arrival $pin]
        if {$time > $latest} {
            set latest $time
            set late_pin $pin
        }
        if {$time < $earliest} {
            set earliest $time
            set early_pin $pin
        }
    }
    return [list $earliest $latest $early_pin $late_pin]
}
set trim_pad BUFx4f_ASAP7_75t_$main_flavour
set tried [dict create]
set trim_moves 0
set trim_pads 0
for {set attempt 0} {$attempt < $::env(TRIM_ATTEMPTS)} {incr attempt} {
    lassign [flop_spread $top_flops] earliest latest early_pin late_pin
    set before [expr {$latest - $earliest}]
    set late_net [[sta::sta_to_db_pin $late_pin] getNet]
    set early_net [[sta::sta_to_db_pin $early_pin] getNet]
    if {![dict exists $tried late,[$late_net getName]]} {
        dict set tried late,[$late_net getName] 1
        set driver [[$late_net getFirstOutput] getInst]
        set input [input_iterm $driver]
        set parent [$input getNet]
        set above [[$parent getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || ![string match BUF* [[$above getMaster] getName]]} {
            continue
        }
        $input disconnect
        $input connect [[input_iterm $above] getNet]
        estimate_parasitics -placement
        lassign [flop_spread $top_flops] earliest latest
        if {$latest - $earliest < $before} {
            incr trim_moves
            set tried [dict create]
        } else {
            $input disconnect
            $input connect $parent
            estimate_parasitics -placement
        }
    } elseif {![dict exists $tried early,[$early_net getName]]} {
        dict set tried early,[$early_net getName] 1
        # The pad goes ahead of the leaf driver, or ahead of a buffer further
        # up, since neighbouring leaves of one branch come early together
        # and a pad on one leaf alone makes its siblings earlier still.
        set driver [[$early_net getFirstOutput] getInst]
        for {set level 0} {$level < 4} {incr level} {
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set input [input_iterm $driver]
            set parent [$input getNet]
            set pad [odb::dbInst_create $block [$db findMaster $trim_pad] core_trim_pad_$trim_pads]
            set padded [odb::dbNet_create $block core_trim_pad_${trim_pads}_clock]
            $padded setSigType CLOCK
            [$pad findITerm A] connect $parent
            [$pad findITerm Y] connect $padded
            $pad setLocation {*}[$driver getLocation]
            $pad setPlacementStatus PLACED
            $input disconnect
            $input connect $padded
            estimate_parasitics -placement
            lassign [flop_spread $top_flops] new_earliest new_latest
            if {[arrival $early_pin] > $earliest + 2.0 && $new_earliest >= $earliest - 0.5
                && $new_latest <= $latest + 0.5} {
                incr trim_pads
                set tried [dict create]
                break
            }
            $input disconnect
            $input connect $parent
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $padded
            estimate_parasitics -placement
            set above [$parent getFirstOutput]
            if {$above eq "NULL"} {
                break
            }
            set driver [$above getInst]
        }
    } else {
        break
    }
}
lassign [flop_spread $top_flops] earliest latest
puts [format "cts: %d leaf drivers moved up, %d padded, top flops %.1f to %.1f ps, mean %.1f ps" \
    $trim_moves $trim_pads $earliest $latest [mean_arrival $top_flops]]

# SRAMs against their input flops
# Each SRAM clock pin is driven from an ungated register-tree net, so that
# it leads the flops that drive the SRAM by about sram_lead. Those flops then
# meet the SRAM's 50 ps hold without a buffer each, the read path gains the
# lead, and the SRAMs follow the register tree in both modes. A tree of
# their own spread them over 130 ps, and hung on a leaf directly, the pin's
# 25 fF delayed the leaf's flops. A chain of repeaters runs from the net's
# driver to a last one beside the pin, because one buffer driving the whole
# way reached the pin with 330 ps of slew. The nets ranked nearest are tried
# in turn until one is not late at the pin, then nets ranked for an earlier
# time, and pad buffers ahead of the last repeater close what is left.
set sram_lead $::env(SRAM_CLOCK_LEAD)
set sram_reach 300.0
set sram_window 10.0
set sram_step 80.0
set repeater_cell BUFx12f_ASAP7_75t_$main_flavour
proc place_at {inst location} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}
proc build_chain {net pin prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::repeater_cell]
    lassign [iterm_location [$net getFirstOutput]] start_x start_y
    lassign [iterm_location $pin] end_x end_y
    set end_x [expr {$end_x + ($start_x < $end_x ? -3.0 : 3.0)}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {$length < 20.0 ? 1 : int(ceil($length / $::sram_step)) + 1}]
    set chain {}
    set input $net
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
        set repeater [odb::dbInst_create $block $master ${prefix}_$index]
        [$repeater findITerm A] connect $input
        if {$index == $count - 1} {
            set output [$pin getNet]
        } else {
            set output [odb::dbNet_create $block ${prefix}_${index}_clock]
            $output setSigType CLOCK
        }
        [$repeater findITerm Y] connect $output
        place_at $repeater [list [expr {$start_x + $share * ($end_x - $start_x)}] [expr {$start_y + $share * ($end_y - $start_y)}]]
        lappend chain $repeater
        set input $output
    }
    estimate_parasitics -placement
    return $chain
}
proc remove_chain {chain} {
    set outputs [lmap repeater $chain {[$repeater findITerm Y] getNet}]
    foreach repeater $chain {
        odb::dbInst_destroy $repeater
    }
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}
set sram_index 0
set sram_chains {}
foreach iterm $sram_clock_pins {
    set flop_pins [lmap flop [input_flops [$iterm getInst]] {sta_pin [$flop findITerm CLK]}]
    if {![llength $flop_pins]} {
        error "cts: no input flops found for [iterm_name $iterm]"
    }
    set target [expr {[mean_arrival $flop_pins] - $sram_lead}]
    set driven [odb::dbNet_create $block core_sram_clock_$sram_index]
    $driven setSigType CLOCK
    $iterm connect $driven

    set chain {}
    set earliest {}
    set trials 0
    foreach aim {25.0 100.0} {
        foreach candidate [ranked_tree_nets $flop_pins [expr {$target - $aim - $sram_window}] [iterm_location $iterm] 8 $sram_reach] {
            set trial [build_chain $candidate $iterm core_sram_${sram_index}_[incr trials]_repeater]
            set time [arrival [sta_pin $iterm]]
            if {$time <= $target + $sram_window} {
                set chain $trial
                break
            }
            remove_chain $trial
            if {![llength $earliest] || $time < [lindex $earliest 0]} {
                set earliest [list $time $candidate]
            }
        }
        if {[llength $chain]} {
            break
        }
    }
    if {![llength $chain]} {
        if {![llength $earliest]} {
            error "cts: no ungated tree net within $sram_reach um of [iterm_name $iterm]"
        }
        set chain [build_chain [lindex $earliest 1] $iterm core_sram_${sram_index}_[incr trials]_repeater]
    }
    set source [[[lindex $chain 0] findITerm A] getNet]

    set last [sta_pin [[lindex $chain end] findITerm A]]
    for {set pad 0} {$pad < 8} {incr pad} {
        if {$target - [arrival [sta_pin $iterm]] <= $sram_window} {
            break
        }
        insert_buffer -buffer_cell $trim_pad -net [get_nets -of_objects $last] -load_pins $last \
            -location [pin_location $last] -buffer_name core_sram_pad_${sram_index}_$pad
        estimate_parasitics -placement
    }
    puts [format "cts: %s from %s through %d repeaters and %d pads at %.1f ps, input flops %.1f ps" \
        [iterm_name $iterm] [$source getName] [llength $chain] $pad [arrival [sta_pin $iterm]] [mean_arrival $flop_pins]]
    lappend sram_chains [list $iterm $flop_pins $last $sram_index $pad]
    incr sram_index
}

# Gated branches
# The builder balances a clock gate's subtree against the free registers
# only coarsely. Here every gated subtree came 15 to 36 ps ahead of the free
# registers' mean, and routed, in run top-fourth-eco, the gated trees came a
# further 11 (event queue) to 21 ps (bank data) earlier against them than
# this stage's estimate, which put the banks' data registers 114 ps ahead of
# the latest flop. Each gate takes pads ahead of its clock input until its
# registers' mean comes gate_offset after the free registers' mean. This
# follows the SRAM chains, whose taps load the tree and moved the free
# registers 15 ps later.
set gate_offset $::env(GATE_OFFSET)
set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set flops {}
    foreach load [tree_loads $inst] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            lappend flops [sta_pin $load]
            dict set gated [get_full_name [sta_pin $load]] 1
        }
    }
    if {[llength $flops]} {
        lappend gates [list $inst $flops]
    }
}
set free_flops {}
foreach pin $top_flops {
    if {![dict exists $gated [get_full_name $pin]]} {
        lappend free_flops $pin
    }
}
set gate_pads 0
foreach entry $gates {
    lassign $entry gate flops
    set clock_pin [sta_pin [$gate findITerm CLK]]
    for {set pad 0} {$pad < 6} {incr pad} {
        set target [expr {[mean_arrival $free_flops] + $gate_offset}]
        if {[mean_arrival $flops] >= $target - 5.0} {
            break
        }
        insert_buffer -buffer_cell $trim_pad -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
            -location [pin_location $clock_pin] -buffer_name [$gate getName]_pad_$pad
        estimate_parasitics -placement
        incr gate_pads
    }
    puts [format "cts: %s with %d pads, its flops %.1f ps, free flops %.1f ps" [$gate getName] $pad \
        [mean_arrival $flops] [mean_arrival $free_flops]]
}
lassign [flop_spread $top_flops] earliest latest
puts [format "cts: %d gate pads, top flops %.1f to %.1f ps" $gate_pads $earliest $latest]

# SRAM leads again
# The gate pads move flops that some SRAMs' chains were matched to, and
# each chain's taps load the tree above the flops of the SRAMs after it.
# With the pads placed after the chains and no second look, the SRAM pins
# of run top-fifth-trees led their flops by 79 ps on average at the end of
# the stage, and were the top's earliest sinks. Every lead is taken again
# once all chains and pads stand, and pads close what has grown.
#
# No SRAM pin may be clocked more than SRAM_SPAN before the top's latest
# register either. In run second-make-signoff the leads put
# u_bank0.g_way[1]'s pin at 455.7 ps routed at SS and the latest register
# at 540.5 ps, 84.8 ps apart against the 80 ps skew limit within the top;
# at the end of this stage the same pin read 461.1 ps and the register
# 540.5 ps. Such a pin gets pads until it reaches the floor, and its lead
# shrinks by as much.
set sram_span $::env(SRAM_SPAN)
set sram_floor [expr {[lindex [spread [top_register_clock_pins core_clk]] 1] - $sram_span}]
puts [format "cts: SRAM floor %.1f ps" $sram_floor]
foreach entry $sram_chains {
    lassign $entry iterm flop_pins last index pad
    while {$pad < 8 && ([mean_arrival $flop_pins] - $sram_lead - [arrival [sta_pin $iterm]] > $sram_window
                        || [arrival [sta_pin $iterm]] < $sram_floor)} {
        insert_buffer -buffer_cell $trim_pad -net [get_nets -of_objects $last] -load_pins $last \
            -location [pin_location $last] -buffer_name core_sram_pad_${index}_$pad
        estimate_parasitics -placement
        incr pad
    }
    puts [format "cts: %s with %d pads at %.1f ps, input flops %.1f ps" \
        [iterm_name $iterm] $pad [arrival [sta_pin $iterm]] [mean_arrival $flop_pins]]
}

# Constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Hold cells
# The kit's delay cells (HB*xp67) are barred with the other weak cells, but
# they give more hold delay for their area than BUFx2, so repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair at SS and FF
estimate_parasitics -placement
repair_design_test_free
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(ODB_OUT)

# Reports
ideal_unregistered_clocks
source flow/common/report.tcl
report_clock_plan $reports/$::env(STAGE)_clock_plan.rpt
