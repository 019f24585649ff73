# Depth unit pin placement

set block [ord::get_db_block]

# Read the outline corners: south-west, south-east, notch south-east, notch corner, notch north-west, north-west
lassign $::env(TOP_OUTLINE) - - east - - notch_y notch_x - - north

# Spread pins evenly over one stretch of an edge, on the edge's routing tracks
proc place_stretch {names edge fixed from to} {
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west { place_pin -pin_name $name -layer M4 -location [list [expr {$fixed + 0.1}] $along] -pin_size {0.2 0.024} }
            notch_west { place_pin -pin_name $name -layer M4 -location [list [expr {$fixed - 0.1}] $along] -pin_size {0.2 0.024} }
            south { place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed + 0.1}]] -pin_size {0.024 0.2} }
            north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed - 0.1}]] -pin_size {0.024 0.2} }
            notch_south { place_pin -pin_name $name -layer M5 -location [list $along [expr {$fixed - 0.1}]] -pin_size {0.024 0.2} }
        }
        incr index
    }
}

# List the bits of a bus from low to high
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Find the slice rows from the placed slices
set units [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "depth_slice"} {
        lappend slices [$inst getName]
    }
}
set rows {}
foreach name [lsort -dictionary $slices] {
    set box [[$block findInst $name] getBBox]
    lappend rows [list [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Raster lanes on the west edge, each level with its slice row. Lanes 5 to 7 share rows 0 to 2 with lanes 0 to 2, and lane 3 shares its row with the plane writes.
for {set lane 0} {$lane < 8} {incr lane} {
    set names [concat "rast_valid\[$lane\]" "rast_ready\[$lane\]" [bits rast_quad [expr {40 * $lane}] [expr {40 * $lane + 39}]]]
    lassign [lindex $rows [expr {$lane % 5}]] low high
    set middle [expr {($low + $high) / 2}]
    if {$lane == 4} {
        place_stretch $names west 0 $low $high
    } elseif {$lane >= 5} {
        place_stretch $names west 0 $low $middle
    } else {
        place_stretch $names west 0 $middle $high
    }
}

# Plane writes on the west edge, below lane 3
set plane [concat rast_plane_valid rast_plane_ready [bits rast_plane_index 0 1] [bits rast_plane_data 0 103]]
lassign [lindex $rows 3] low high
place_stretch $plane west 0 $low [expr {($low + $high) / 2}]

# Pass masks on the inner edges of the notch: the lanes of TOP_ROP_WEST_LANES (0 to 4 unless set) on its west edge,
# the others on its south edge, each edge in lane order from the notch's inner corner
set west_lanes [expr {[info exists ::env(TOP_ROP_WEST_LANES)] ? $::env(TOP_ROP_WEST_LANES) : {0 1 2 3 4}}]
set notch_west {}
set notch_south {}
for {set lane 0} {$lane < 8} {incr lane} {
    set names [concat "rop_valid\[$lane\]" "rop_ready\[$lane\]" [bits rop_mask [expr {22 * $lane}] [expr {22 * $lane + 21}]]]
    if {$lane in $west_lanes} {
        lappend notch_west {*}$names
    } else {
        lappend notch_south {*}$names
    }
}
place_stretch $notch_west notch_west $notch_x $notch_y $north
place_stretch $notch_south notch_south $notch_y $notch_x $east

# L2 port on the north edge, from TOP_L2_PINS_FROM um (0 unless set) to the notch
set l2 [concat l2_link_up l2_req_valid l2_req_write [bits l2_req_addr 0 29] [bits l2_req_len 0 5] [bits l2_req_id 0 2] \
    [bits l2_req_data 0 255] l2_req_credit l2_fill_valid [bits l2_fill_id 0 2] [bits l2_fill_data 0 255]]
place_stretch $l2 north $north [expr {[info exists ::env(TOP_L2_PINS_FROM)] ? $::env(TOP_L2_PINS_FROM) : 0}] $notch_x

# Clock at the foot of the spine, ring and scan beside it on the south edge
set spine_middle [expr {$notch_x - 6.0}]
place_stretch {clk} south 0 [expr {$spine_middle - 1}] [expr {$spine_middle + 1}]
set ring [concat ring_clk ring_rst_n ring_in_valid ring_in_resp ring_in_write [bits ring_in_hop 0 3] [bits ring_in_addr 0 11] \
    [bits ring_in_data 0 31] [bits ring_in_status 0 1] ring_out_valid ring_out_resp ring_out_write [bits ring_out_hop 0 3] \
    [bits ring_out_addr 0 11] [bits ring_out_data 0 31] [bits ring_out_status 0 1]]
place_stretch $ring south 0 [expr {$spine_middle - 60}] [expr {$spine_middle - 4}]
set test [concat rst_n scan_en test_mode [bits scan_in 0 38] [bits scan_out 0 38]]
place_stretch $test south 0 [expr {$spine_middle + 4}] [expr {$spine_middle + 60}]
