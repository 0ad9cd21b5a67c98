# Floorplan of the port partition

source flow/common/open.tcl

# Outline
# The core is sized from the synthesized cell area at 54% utilization, in a
# 1:2 (width:height) outline, and rounded up to whole sites and row pairs.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set utilization 0.54
set core_width [expr {sqrt($cell_area / $utilization / 2.0)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil(2.0 * $core_width / 0.54) * 0.54}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Well taps
# Taps are 25 um apart in each row, which keeps every cell within the
# kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# The place stage places them again on the same edges once the cells have
# positions.
source flow/port/pins.tcl

# Reports
set handle [open $reports/floorplan.rpt w]
puts $handle [format "cell_area_um2   %10.1f" $cell_area]
puts $handle [format "core_um         %6.3f x %6.3f" $core_width $core_height]
puts $handle [format "die_um          %6.3f x %6.3f" $die_width $die_height]
puts $handle [format "utilization_pct %10.1f" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $handle

write_db $::env(ODB_OUT)
