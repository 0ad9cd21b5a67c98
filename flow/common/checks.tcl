# Stage checks: constraints, macros and supplies
#
# Run on a stage's database with its SDC. Stops with an error on an
# unconstrained endpoint, a clock problem, an illegal macro or a floating supply pin.

source flow/common/open.tcl

set block [ord::get_db_block]
set failures {}

# Constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
    puts $setup_text
    lappend failures "check_setup reports problems"
}

# Macros inside the core, on the placement grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Supply pins
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    lappend failures "$floating supply pins are not connected"
}

puts "stage checks: [llength $macros] macros, [llength $failures] failures"
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
