# Depth slice macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set top [expr {[$core yMax] / double($units)}]

# Find the SRAM banks in bank order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "slice_floorplan: expected 8 SRAM banks, found [llength $banks]"
}

# Size the rows: two pairs, each two banks facing across the bank channel
set master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set channel 36.0
set pair [expr {2 * $width + $channel}]
set spare [expr {($right - $left) - 2 * $pair}]
set gap [expr {$spare / 3.0}]
puts [format "slice_floorplan: core %.2f x %.2f um, bank channel %.1f um, margins %.2f um, central band %.2f um" \
    [expr {$right - $left}] [expr {$top - $bottom}] $channel $gap [expr {$top - $bottom - 2 * $height}]]

# Place banks 0 to 3 flush with the south edge and 4 to 7 flush with the north edge.
# The west bank of each pair is mirrored about the y axis so that both banks' pins face the channel.
set rows [list $bottom [expr {$top - $height}]]
set index 0
foreach y $rows {
    foreach pair_origin [list [expr {$left + $gap}] [expr {$left + 2 * $gap + $pair}]] {
        set x_west [expr {round($pair_origin / 0.054) * 0.054}]
        set x_east [expr {$x_west + $width + $channel}]
        place_macro -macro_name [lindex $banks $index] -location [list $x_west $y] -orientation MY -exact
        place_macro -macro_name [lindex $banks [expr {$index + 1}]] -location [list $x_east $y] -orientation R0 -exact
        incr index 2
    }
}
