# Top routing setup

# Put the slices on a copy of their abstract without the obstruction on the layer below the slice's top layer, and
# return the slices, the real master and the copy's library. The router keeps only about 40% of the tracks of the
# layer just above a block's highest obstruction: M6 in the bands had 2.8 tracks a grid cell where its wires have
# 7.3. The copy takes the master's name in a library of its own, so that the timer keeps the slice's timing view.
proc slices_on_route_abstract {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set slice_layer [$tech findLayer $::env(SLICE_TOP_LAYER)]
    set below_layer [$tech findRoutingLayer [expr {[$slice_layer getRoutingLevel] - 1}]]
    set master [[ord::get_db] findMaster depth_slice]
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getRoutingLevel] >= [$slice_layer getRoutingLevel]} {
            error "top_route_setup: the slice abstract obstructs $::env(SLICE_TOP_LAYER), which closes the layers above it over the slices; read depth_slice_parent.lef"
        }
    }
    set slices {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend slices $inst
        }
    }

    set abstract ""
    foreach file $::env(ADDITIONAL_LEFS) {
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {[regexp {\nMACRO depth_slice\s} $text]} {
            set abstract $file
            break
        }
    }
    if {$abstract eq ""} {
        error "top_route_setup: no file of ADDITIONAL_LEFS defines depth_slice"
    }
    set start [string first "\n  OBS" $text]
    set end [string first "\n  END" $text $start]
    set obstructions [string range $text $start $end]
    set removed [regsub -all "\n *LAYER [$below_layer getName] ;(\n *RECT\[^\n\]*)+" $obstructions "" obstructions]
    if {$start < 0 || $end < 0 || $removed != 1} {
        error "top_route_setup: found $removed obstructions on [$below_layer getName] in $abstract, expected one"
    }
    file mkdir $::env(OBJECTS_DIR)
    set route_abstract $::env(OBJECTS_DIR)/depth_slice_route.lef
    set stream [open $route_abstract w]
    puts -nonewline $stream [string replace $text $start $end $obstructions]
    close $stream
    read_lef $route_abstract
    set route_library [[ord::get_db] findLib depth_slice_route]
    set route_master [$route_library findMaster depth_slice]
    foreach inst $slices {
        $inst swapMaster $route_master
    }
    return [list $slices $master $route_library]
}

# Put the slices back onto the real abstract
proc slices_on_real_abstract {slices master route_library} {
    foreach inst $slices {
        $inst swapMaster $master
    }
    odb::dbLib_destroy $route_library
}

# Take the layer above the band off the global router's grid over a strip of SLICE_BAND_MOAT um past the band's
# inner edge. Wires that climb there cross the band's inner edge on the blocked layer, which the router counts as
# no worse than any other overflow; they overflowed there at zero capacity and left the detailed route's shorts with
# the blockage (runs records 021 to 024). The detailed router may still use the strip.
proc moat_off_grid {slices} {
    set moat [expr {[info exists ::env(SLICE_BAND_MOAT)] ? round($::env(SLICE_BAND_MOAT) * [[ord::get_db_block] getDbUnitsPerMicron]) : 0}]
    if {$moat <= 0} {
        return
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set band [expr {[info exists ::env(SLICE_BAND)] ? round($::env(SLICE_BAND) * $units) : 0}]
    set slice_layer [$tech findLayer $::env(SLICE_TOP_LAYER)]
    set above_layer [$tech findRoutingLayer [expr {[$slice_layer getRoutingLevel] + 1}]]
    foreach inst $slices {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set x1 [expr {[$box xMax] - $band}]
            set x0 [expr {$x1 - $moat}]
        } else {
            set x0 [expr {[$box xMin] + $band}]
            set x1 [expr {$x0 + $moat}]
        }
        set_global_routing_region_adjustment [lmap value [list $x0 [$box yMin] $x1 [$box yMax]] {expr {$value / double($units)}}] \
            -layer [$above_layer getName] -adjustment 1.0
    }
    puts "top_route_setup: [$above_layer getName] taken off the router's grid over [expr {$moat / double($units)}] um past each band"
}
