# Clock trees of the port partition

source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates in the tree's flavour
# The wrappers instantiate RVT gates. Among LVT tree buffers an RVT gate
# scales differently from SS to FF, which left the gated branches 30 ps
# apart at FF after a tree balanced at SS, so every gate is swapped to the
# same size in the main flavour.
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> gate]} {
        $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_$main_flavour]
    }
}

set clock_buffers [lmap size {8 12f 16f} {string cat BUFx$size _ASAP7_75t_ $main_flavour}]

# Trees
# Strong buffers of the main flavour only, so that both trees see one delay
# model and keep their balance across corners.
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance of the two trees
# In shift both pins carry test_clk, and hold between the domains is met
# only if the trees have the same insertion. The lighter tree is padded
# at its root, one buffer at a time, until the two means are within one
# buffer delay.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set pad_cell BUFx4_ASAP7_75t_$main_flavour
set pad_step 18.0
for {set round 0} {$round < 12} {incr round} {
    set core_latency [mean_latency core_clk]
    set rx_latency [mean_latency rx_clk]
    set gap [expr {$rx_latency - $core_latency}]
    puts [format "tree balance: core_clk %.1f ps, rx_clk %.1f ps" $core_latency $rx_latency]
    if {abs($gap) < $pad_step} {
        break
    }
    set light [expr {$gap > 0 ? "core_clk" : "rx_clk"}]
    set port [$block findBTerm $light]
    set net [$port getNet]
    set location [lmap coordinate [[$port getBBox] ll] {expr {$coordinate / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -buffer_cell $pad_cell -net [$net getName] -location $location \
        -buffer_name ${light}_pad_$round
    estimate_parasitics -placement
}

# Constraints against the built trees
# With clock_tree_built set, the port delays count from the mean arrival
# of each tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Hold cells
# The kit's delay cells (HB*xp67) are barred with the other weak cells, but
# they give more hold delay for their area than BUFx2, so repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair at SS and FF
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
source flow/common/report.tcl

write_db $::env(ODB_OUT)
