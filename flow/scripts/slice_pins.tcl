# Depth slice pin sides

set block [ord::get_db_block]

# Sort the ports by side: the quad input on the west edge, everything else on the east edge
set west {}
set east {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match quad_* [$term getName]]} {
        lappend west [$term getName]
    } else {
        lappend east [$term getName]
    }
}

# Keep the quad pins level with the central band
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set low [expr {$middle - 15}]
set high [expr {$middle + 15}]

set_io_pin_constraint -region left:$low-$high -pin_names [lsort -dictionary $west]
set_io_pin_constraint -region right:* -pin_names [lsort -dictionary $east]
