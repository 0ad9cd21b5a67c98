# Liberty view of the top, one corner a session

set ::clock_tree_built 1
source flow/top/open.tcl

if {[llength $corners] != 1} {
    error "liberty: one corner a session, got $corners"
}
set corner $corners
read_spef $::env(SPEF_IN)

# Constraints without the driving cell and the loads
# write_timing_model would count the driving cell's delay into every arc,
# and the next level adds its own driver again. It sets the loads aside
# itself, but a load set after the SPEF stays in the delays that it reads
# (reg_rdata 28 ps late at SS on run third-make-signoff's layout), so the
# loads are left out as well.
set skipped {set_driving_cell set_load}
foreach command $skipped {
    rename $command ::views_$command
    proc ::$command {args} {}
}
read_sdc $::env(SDC_IN)
foreach command $skipped {
    rename ::$command {}
    rename ::views_$command ::$command
}
set_propagated_clock [all_clocks]

# The SDC's derates, the SRAMs' 10% among them, are read as in every stage,
# but write_timing_model sets derates aside, so the view is nominal and the
# next level derates it as one of its own cells.
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIBERTY_OUT)
