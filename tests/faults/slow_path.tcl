# Partition run with a long buffer chain ahead of one record register

source flow/common/kit.tcl
set source_run $::env(SOURCE_RUN)
set fault_run $::env(FAULT_RUN)
set target $::env(FAULT_PIN)

foreach lib $libs(SS) {
    read_liberty $lib
}
read_db $source_run/layout/final.odb

# Six hundred buffers put this path far below any other in the block.
for {set index 0} {$index < 600} {incr index} {
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $target] -buffer_name fault_chain_$index
}

file mkdir $fault_run/layout $fault_run/parasitics
write_verilog $fault_run/layout/final.v
foreach spef [glob $source_run/parasitics/*.spef] {
    file copy -force $spef $fault_run/parasitics/
}
