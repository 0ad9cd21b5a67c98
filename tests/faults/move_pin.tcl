# Deliberately bad input for the target check: one stream pin moved to the east edge
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm rx_tvalid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [$box getDX]
        set height [$box getDY]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + $height}]
    }
}
write_db $::env(ODB_OUT)
