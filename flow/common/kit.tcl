# ASAP7 views and cell choices for yosys and openroad

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# Flavours
# The first flavour gives the flops, ties and clock buffers.
set flavours {L R SL}
if {[info exists ::env(VT_FLAVOURS)]} {
    set flavours $::env(VT_FLAVOURS)
}
set main_flavour [lindex $flavours 0]

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty by corner
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO OA SIMPLE} {
            lappend libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs($corner) $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# SRAMs of the top
set macro_names {fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $lef_dir/$name.lef
    lappend macro_libs $lib_dir/$name.lib
}

# Cells kept out
# DFFHQx4 has no scan twin, and the SDFH flops come in only by the scan swap.
# ICGx1 stays usable because the clock gate wrapper instantiates it.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set synth_dont_use [concat $kit_dont_use {
    DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}]
set place_dont_use [concat $kit_dont_use {
    DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDFL* ICG*DC_*
}]

# Named cells
set tie_hi TIEHIx1_ASAP7_75t_$main_flavour
set tie_lo TIELOx1_ASAP7_75t_$main_flavour
set tap_cell TAPCELL_ASAP7_75t_$main_flavour
set buffer_cell BUFx2_ASAP7_75t_$main_flavour
set and_cell AND2x2_ASAP7_75t_$main_flavour
set site_name asap7sc7p5t
