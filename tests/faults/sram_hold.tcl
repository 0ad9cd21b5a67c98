# Top database with a hold buffer on every table SRAM input

source flow/common/kit.tcl
set fault_odb $::env(FAULT_ODB)

foreach lib [concat $libs(FF) $macro_libs [list $::env(ABSTRACT_LIB)]] {
    read_liberty $lib
}
read_db $::env(SOURCE_ODB)

# A BUFx12f on each pin, named as repair_timing names its hold buffers.
set count 0
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] || [get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$main_flavour -load_pins $pin -buffer_name hold_sram_$count
        incr count
    }
}
puts "sram_hold: $count buffers"
write_db $fault_odb
