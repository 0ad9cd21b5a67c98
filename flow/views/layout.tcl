# Netlists and abstract of a level, from its final database

read_db $::env(ODB_IN)
set block [ord::get_db_block]

# Final netlist, with every cell and the supply connections
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)

# Abstract
# Layers that the level uses are blocked whole, as in the partition's
# abstract, and the supply pins are the top straps of its grid.
if {[info exists ::env(LEF_OUT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# Logical netlist
# Fill, decap, taps and end caps go, found by the LEF class of their
# master. The database is not written back.
set removed [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict incr removed $type
        odb::dbInst_destroy $inst
    }
}
if {![dict size $removed]} {
    error "layout: no physical-only cell found in $::env(ODB_IN)"
}
write_verilog $::env(LOGICAL_OUT)
puts "layout: physical-only cells left out of the logical netlist: $removed"
