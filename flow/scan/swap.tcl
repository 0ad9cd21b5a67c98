# Scan flops in place of the mapped flops

source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# odb swaps masters only when their pins match, and SDFH adds SE and SI, so
# each flop is rebuilt under its own name and reconnected.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set handle [open $reports/scan_swap.rpt w]
puts $handle "swapped_flops $swapped"
close $handle
puts "Swapped $swapped flops for scan flops"

write_db $::env(ODB_OUT)
