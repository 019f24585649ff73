# Before global routing

# Lower the platform's 25% layer adjustment, which left three overflows on M2 and M6 in the slice's central band
# at 38% total usage (runs record 010)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# Apply the level's own adjustments by layer, given as layer and value pairs
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layer value} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $value
        puts "pre_grt: layer adjustment $value on $layer"
    }
}

# Take the tree's non-default rules off the clock nets where the level asks for it. On the congested top, the router
# turned them off net by net and started its overflow iterations again each time (runs record 012).
if {[info exists ::env(CLOCK_NDR_OFF)] && $::env(CLOCK_NDR_OFF)} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "pre_grt: took the non-default rule off $cleared clock nets"
}

# Snap the SRAM banks onto the routing tracks. Their pins are 24 nm M4 squares on the bank's edge, and banks placed
# on the core's edges left them up to 24 nm off the M4 and M5 tracks, where the router found no path (runs record
# 010). The move is at most half a track, so the grid over the banks is built again around them.
set block [ord::get_db_block]
set moved 0
proc track_offset {grid axis value} {
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set offset [expr {($value - $origin) % $pitch}]
    return [expr {$offset >= $pitch / 2 ? $pitch - $offset : -$offset}]
}
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set pin [[$inst findITerm {rdata_out[10]}] getBBox]
    set dx [track_offset $m5 x [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set dy [track_offset $m4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {$dx != 0 || $dy != 0} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus FIRM
        incr moved
        puts "pre_grt: [$inst getName] moved by $dx, $dy nm onto the tracks"
    }
}
if {$moved} {
    source $::env(GRID_TCL)
    pdngen -ripup
    pdngen -reset
    source $::env(GRID_TCL)
    pdngen
    global_connect
}

# Leave the parent a band of PARENT_BAND um along the pin edge on the top signal layer. The top's spine carries more
# vertical wires than its tracks (runs records 015 and 016); in the band its wires leave the spine on this layer and
# run along the slice on the layer above it. The band is obstructed between the supply straps, which stay where the
# grid put them, with a margin of PARENT_BAND_MARGIN um to each strap.
if {[info exists ::env(PARENT_BAND)] && $::env(PARENT_BAND) > 0} {
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
    set die [$block getDieArea]
    set x1 [$die xMax]
    set x0 [expr {$x1 - round($::env(PARENT_BAND) * $units)}]
    set margin [expr {round($::env(PARENT_BAND_MARGIN) * $units)}]
    # The straps' extents across the band, merged
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox xMax] <= $x0 || [$sbox xMin] >= $x1} {
                    continue
                }
                lappend straps [list [expr {[$sbox yMin] - $margin}] [expr {[$sbox yMax] + $margin}]]
            }
        }
    }
    set gaps 0
    set y [$die yMin]
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap low high
        if {$low > $y} {
            odb::dbObstruction_create $block $layer $x0 $y $x1 $low
            incr gaps
        }
        set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]
        incr gaps
    }
    if {[llength $straps] == 0} {
        error "pre_grt: found no supply strap on [$layer getName] in the parent's band"
    }
    puts "pre_grt: [$layer getName] obstructed in $gaps pieces over the parent's band of $::env(PARENT_BAND) um, between [llength $straps] straps"
}
