# Session setup for the top's stages after placement

source flow/common/kit.tcl

set level $::env(LEVEL)
set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Liberty
# One corner unless CORNERS names more. The views of a block are written one
# corner a session, because a second corner leaks its clock-to-output into the first.
suppress_message STA 1212
set corners SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set extra_libs {}
if {[info exists ::env(EXTRA_LIBS)]} {
    set extra_libs $::env(EXTRA_LIBS)
}
# Each corner reads its own view of the partition and the SRAMs' one
# typical view, since the kit has no other.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        set corner_libs [string map [list _SS.lib _$corner.lib] $extra_libs]
        foreach lib [concat $libs($corner) $corner_libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set corner_libs [string map [list _SS.lib _$corners.lib] $extra_libs]
    foreach lib [concat $libs($corners) $corner_libs $macro_libs] {
        read_liberty $lib
    }
}

# Design
if {[info exists ::env(ODB_IN)]} {
    read_db $::env(ODB_IN)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    if {[info exists ::env(EXTRA_LEFS)]} {
        foreach lef $::env(EXTRA_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $::env(NETLIST)
    link_design $design
}

# Cells kept out
set_dont_use $place_dont_use

# Wire parasitics
# Clock nets are estimated on M6 instead of the platform's 51 ohm/um
# average. In run top-fourth-eco the routed tree reached the top's registers
# 30 ps earlier on average than its M5 estimate (53 ps at the banks' data
# registers), and 12 ps with M6.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M6

# Routing layers
# A netlist has no tracks yet, so the floorplan stage sets them after make_tracks.
# The clock range binds only the tree's upper nets, those without a
# register. Held to M6 and M7, they took detours at global route that put
# the event queue's gated flops 220 ps late.
set top_layer M7
if {[info exists ::env(ODB_IN)]} {
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Constraints
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    read_sdc $::env(SDC)
}

# Repair with the test controls free
# Case analysis holds test_mode, and in func scan_en, at a constant, and
# repair_design then leaves their nets unbuffered, although both switch in
# test. They are released for the repair and held again after it.
proc repair_design_test_free {args} {
    set held {}
    foreach name {test_mode scan_en} {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
        if {$value in {0 1}} {
            lappend held $name $value
        }
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design {*}$args
    foreach {name value} $held {
        set_case_analysis $value [get_ports $name]
    }
}
