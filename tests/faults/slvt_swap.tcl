# Partition database with every RVT cell swapped for its SLVT twin

set source_odb $::env(SOURCE_ODB)
set fault_odb $::env(FAULT_ODB)

read_db $source_odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $name]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "slvt_swap: $swapped cells"
write_db $fault_odb
