# Depth unit slice placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($units)}]
set y0 [expr {[$die yMin] / double($units)}]

# Strips and channels, in um from the die edge
set west_strip 16.0
set spine 12.0
set east_strip 12.0
set south_strip 12.0
set row_channel 10.0
set notch_south_strip 42.0

# Find the slices in lane order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "depth_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "top_floorplan: expected 8 slices, found [llength $slices]"
}

set master [[ord::get_db] findMaster depth_slice]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# Check the outline against the slice: it must hold both columns and the strips exactly
set expected [expr {$west_strip + 2 * $width + $spine + $east_strip}]
set actual [expr {([$die xMax] - [$die xMin]) / double($units)}]
if {abs($expected - $actual) > 0.6} {
    error "top_floorplan: outline is $actual um wide, the slices need $expected um"
}
puts [format "top_floorplan: slice %.3f x %.3f um, outline %.2f x %.2f um" $width $height $actual \
    [expr {([$die yMax] - [$die yMin]) / double($units)}]]

# Snap to the placement sites, so that mirrored copies stay on track
proc on_site {value} {
    return [expr {round($value / 0.054) * 0.054}]
}

# Step the rows by a whole number of M4 tracks (0.048 um), because the slices' signal pins are on M4. A row pitch
# of 117.46 um left all but the first row 4 nm per row off the top's tracks, and the router found no access point.
set row_pitch [expr {floor(($height + $row_channel) / 0.048 + 1e-6) * 0.048}]

# Place the west column W0 (south) to W4 unmirrored
set west_x [on_site [expr {$x0 + $west_strip}]]
for {set row 0} {$row < 5} {incr row} {
    set y [expr {$y0 + $south_strip + $row * $row_pitch}]
    place_macro -macro_name [lindex $slices $row] -location [list $west_x $y] -orientation R0 -exact
}

# Place the east column E0 (south) to E2 mirrored about the y axis, so that its east-edge pins face the spine
set east_x [on_site [expr {$west_x + $width + $spine}]]
for {set row 0} {$row < 3} {incr row} {
    set y [expr {$y0 + $south_strip + $row * $row_pitch}]
    place_macro -macro_name [lindex $slices [expr {5 + $row}]] -location [list $east_x $y] -orientation MY -exact
}

# Report the notch: the outline leaves out everything east of the spine above the notch-south strip
set notch_x [expr {$east_x}]
set notch_y [expr {$y0 + $south_strip + 2 * $row_pitch + $height + $notch_south_strip}]
puts [format "top_floorplan: notch from (%.2f, %.2f)" $notch_x $notch_y]
