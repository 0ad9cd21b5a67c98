# SLVT share, utilization and outline of each level

set check_name cells
source tests/signoff/common.tcl

set slvt_limit 35.0
set aspect_tolerance 0.03
set start_utilization 54.0
set start_tolerance 2.0

proc open_block {path} {
    need_file $path
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        stop inputs "$path holds no design"
    }
    return [$chip getBlock]
}

# Cell counts and areas
# Taps, fill and decaps are physical only and are not counted as cells.
proc measure {block} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0
    set slvt 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        set name [$master getName]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"
            || [string match TAPCELL* $name] || [string match DECAP* $name]} {
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    return [dict create cells $cells slvt $slvt area $area macro_area $macro_area \
        die_width [expr {[$die dx] / $micron}] die_height [expr {[$die dy] / $micron}] \
        core_width [expr {[$core dx] / $micron}] core_height [expr {[$core dy] / $micron}]]
}

proc share {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 100.0}]
}

set levels [dict create]
foreach {level variable} {qfm_port PORT_ODB qfm_top TOP_ODB} {
    dict set levels $level [measure [open_block [need_env $variable]]]
}

# Each level
dict for {level figures} $levels {
    dict with figures {
        set slvt_share [share $slvt $cells]
        item slvt/$level [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
            [format "%.1f%% (%d of %d cells, limit %.0f%%)" $slvt_share $slvt $cells $slvt_limit]
        set core_area [expr {$core_width * $core_height}]
        info_line utilization/$level [format "%.1f%% (%.1f um2 of cells in %.1f um2 of core less %.1f um2 of macros)" \
            [share $area [expr {$core_area - $macro_area}]] $area $core_area $macro_area]
        info_line die/$level [format "%.3f x %.3f um, %.1f um2" $die_width $die_height \
            [expr {$die_width * $die_height}]]
    }
}

# The whole block
# The top places four copies of the partition.
set port [dict get $levels qfm_port]
set top [dict get $levels qfm_top]
set all_cells [expr {[dict get $top cells] + 4 * [dict get $port cells]}]
set all_slvt [expr {[dict get $top slvt] + 4 * [dict get $port slvt]}]
set slvt_share [share $all_slvt $all_cells]
item slvt/block [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d cells, limit %.0f%%)" $slvt_share $all_slvt $all_cells $slvt_limit]

# Partition outline
# The die is what the top places, so it must be 1:2. The starting
# utilization is read from the floorplan database, before any repair.
dict with port {
    set aspect [expr {$die_height / $die_width}]
    item outline/qfm_port/aspect [expr {abs($aspect / 2.0 - 1.0) <= $aspect_tolerance}] \
        [format "die height/width %.3f, core %.3f (plan 2, within %.0f%%)" $aspect \
        [expr {$core_height / $core_width}] [expr {100 * $aspect_tolerance}]]
}
set start [measure [open_block [need_env PORT_FLOORPLAN_ODB]]]
dict with start {
    set start_share [share $area [expr {$core_width * $core_height}]]
    item outline/qfm_port/start [expr {abs($start_share - $start_utilization) <= $start_tolerance}] \
        [format "%.1f%% at the floorplan (%.1f um2 of cells in %.3f x %.3f um of core, plan %.0f%%)" \
        $start_share $area $core_width $core_height $start_utilization]
}

finish
