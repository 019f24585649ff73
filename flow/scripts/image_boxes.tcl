# Boxes for a layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set output [open $::env(IMAGE_BOXES) w]

# Write the die box, then one box a cell: 2 for a macro, 3 for a standard cell
set die [$block getDieArea]
puts $output "1 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? 2 : 3}]
    puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $output
