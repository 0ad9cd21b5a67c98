# Antennas, fill and final views of the top

set ::clock_tree_built 1
source flow/top/open.tcl
source flow/common/parasitics.tcl
source flow/top/clock_taps.tcl
source flow/top/sram_trim.tcl
set_propagated_clock [all_clocks]

# SRAM clock trim (flow/top/sram_trim.tcl), on the touch-up round's
# extracted wires, ahead of the fill that takes its neighbours' flavours
read_routed $::env(SPEF_IN)
trim_sram_clocks $::env(SRAM_TRIM_SPAN)

# Antennas
# The kit states no antenna rules and has no diode cell, so the check is
# expected to find nothing and a jumper is the only repair on offer.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/antenna_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations remain"
    }
}

# Fill
# Every gap in every row is filled, each with the flavour of its neighbours'
# implant. Plain fillers only, because decap cells placed after routing can
# break spacing to the M1 wires.
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final views
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# Figures with extracted parasitics
extract_routed $::env(SPEF_OUT)
set parasitics extracted
ideal_unregistered_clocks
source flow/common/report.tcl
set_propagated_clock [all_clocks]
report_clock_plan $reports/$::env(STAGE)_clock_plan.rpt

# GDS
# KLayout reads the DEF with the platform's technology file, whose layer
# map gives the stream layers, and puts in the kit's cell layouts and the
# partition's GDS. A run-time copy of the technology file names the LEFs by
# absolute path, since relative paths would count from the DEF's folder.
# The SRAMs have no layout in the kit, so their cells stay empty and
# sign-off takes them as black boxes.
set tech_file [file rootname $::env(GDS_OUT)].lyt
set handle [open $kit_dir/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set all_lefs [concat $tech_lef $cell_lefs $macro_lefs $::env(EXTRA_LEFS)]
set lef_entries [join [lmap lef $all_lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set handle [open $tech_file w]
puts -nonewline $handle $tech
close $handle

set port_gds $::env(PORT_GDS)
if {![file readable $port_gds]} {
    error "finish: the partition's GDS $port_gds is missing"
}
set layouts [lmap flavour $flavours {string cat $kit_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
lappend layouts [file normalize $port_gds]
set ::env(GDS_ALLOW_EMPTY) [join $macro_names |]
exec klayout -zz -rd design_name=$design -rd in_def=$::env(DEF_OUT) -rd in_files=$layouts \
    -rd seal_file= -rd out_file=$::env(GDS_OUT) -rd tech_file=$tech_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
