# Hold repair of a placed database in one more mode

set ::clock_tree_built 1
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# Hold cells
# The kit's delay cells (HB*xp67) are barred with the other weak cells, but
# they give more hold delay for their area than BUFx2, so repair may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Record pop path left alone
# In shift the input delay of rec_pop refers to a register of the rx_clk
# tree, so this path pays the 40 ps of test_clk source latency and would take
# about 40 ps more delay at FF. That is 80 to 86 ps at SS with the derates,
# against the 68 to 93 ps of functional setup that its 750 ps budget left in
# the routed runs, so repair keeps off it. The nets are freed afterwards,
# because the database keeps the mark and it would block func hold repair.
set pop_nets {}
set net [[[ord::get_db_block] findBTerm rec_pop] getNet]
while {$net ne "NULL"} {
    lappend pop_nets [$net getName]
    set output NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set output [[$iterm getInst] findITerm Y]
        }
    }
    if {$output eq "NULL"} {
        break
    }
    set net [$output getNet]
}
set_dont_touch [get_nets $pop_nets]

# Repair at SS and FF
# Only hold is repaired here. Setup of the other mode was closed before,
# and the resizer keeps setup slack while it buffers.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch [get_nets $pop_nets]
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
source flow/common/report.tcl

write_db $::env(ODB_OUT)
