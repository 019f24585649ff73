# Floorplan and scan target check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
puts "check_floorplan: $::env(DESIGN_NAME) from $database"
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
    upvar failures failures
    if {$ok} {
        puts "check_floorplan: pass $text"
    } else {
        puts "check_floorplan: FAIL $text"
        incr failures
    }
}

proc um {value} {
    upvar units units
    return [expr {$value / $units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set slice [expr {$::env(DESIGN_NAME) eq "depth_slice"}]

# Routing layers of the flow and of the supply pins
set top_layer [expr {$slice ? "M6" : "M7"}]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "signal routing ends on $::env(MAX_ROUTING_LAYER) (target $top_layer)"
set supply_layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
set supply_target [expr {$slice ? "M6" : "M9"}]
verdict [expr {[dict keys $supply_layers] eq $supply_target}] "supply pins on [dict keys $supply_layers] (target $supply_target)"

# Utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
# Count the core of the L from its rows and macros, and the rectangular slice core whole
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {!$slice} {
    set core_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set core_area [expr {$core_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set utilization [expr {100.0 * $area / $core_area}]
if {$slice} {
    verdict [expr {abs($utilization - 54.0) <= 3.0}] [format "utilization %.1f%% (target 54%% within 3 points)" $utilization]
} else {
    puts [format "check_floorplan: utilization %.1f%%" $utilization]
}

# Macro orientation: never rotated; slice banks face their channel, east slices are mirrored
foreach inst $macros {
    set orient [$inst getOrient]
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [expr {$orient in {R0 MY}}] "$name orientation $orient is not rotated"
    verdict [expr {[$inst isFixed]}] "$name is fixed"
}
if {$slice} {
    set channels 0
    foreach west $macros {
        foreach east $macros {
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {[[$west getBBox] yMin] == [[$east getBBox] yMin] && abs($gap - 36.0) < 0.06} {
                verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "banks [$west getName] and [$east getName] face their channel"
                incr channels
            }
        }
    }
    verdict [expr {$channels == 4}] "$channels bank channels of 36 um (target 4)"
    set north 0
    set south 0
    foreach inst $macros {
        incr north [expr {[[$inst getBBox] yMax] == [$core yMax]}]
        incr south [expr {[[$inst getBBox] yMin] == [$core yMin]}]
    }
    verdict [expr {$north == 4 && $south == 4}] "$north banks flush with the north edge and $south with the south edge (target 4 and 4)"
} else {
    foreach inst $macros {
        set east [expr {[[$inst getBBox] xMin] > ([$die xMin] + [$die xMax]) / 2}]
        set wanted [expr {$east ? "MY" : "R0"}]
        verdict [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in the [expr {$east ? "east" : "west"}] column is $wanted"
    }
}

# Keep-outs: no standard cell within the halo of a macro
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $units - 1}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $units - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the macro keep-outs of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# Pin sides
proc side_of {term} {
    upvar die die notch notch
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + 200} { return west }
    if {$x >= [$die xMax] - 200} { return east }
    if {$y <= [$die yMin] + 200} { return south }
    if {$y >= [$die yMax] - 200} { return north }
    if {[llength $notch] && abs($x - [lindex $notch 0]) <= 200} { return notch_west }
    if {[llength $notch] && abs($y - [lindex $notch 1]) <= 200} { return notch_south }
    return inside
}
set notch {}
if {$slice} {
    set rules {quad_* west * east}
} else {
    lassign $::env(TOP_OUTLINE) - - - - - - notch_x notch_y
    set notch [list [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}]]
    set rules {rast_* west l2_* north rop_* {notch_west notch_south} * south}
}
set misplaced {}
set placed 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend misplaced "[$term getName] unplaced"
        continue
    }
    set side [side_of $term]
    foreach {pattern sides} $rules {
        if {[string match $pattern [$term getName]]} {
            if {$side ni $sides} {
                lappend misplaced "[$term getName] on $side"
            }
            break
        }
    }
    incr placed
}
verdict [expr {[llength $misplaced] == 0}] "$placed pins on their sides [lrange $misplaced 0 4]"

# Notch and channels of the top
if {!$slice} {
    set box_area [expr {[um [$die dx]] * [um [$die dy]]}]
    set notch_area [expr {[um [expr {[$die xMax] - [lindex $notch 0]}]] * [um [expr {[$die yMax] - [lindex $notch 1]}]]}]
    set fraction [expr {$notch_area / $box_area}]
    verdict [expr {abs($fraction - 0.2) <= 0.005}] [format "notch is %.3f of the bounding box (target 0.200)" $fraction]

    set widest 0.0
    foreach first $macros {
        foreach second $macros {
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [um [expr {[$b xMin] - [$a xMax]}]]
            set gap_y [um [expr {[$b yMin] - [$a yMax]}]]
            if {$gap_x > 0 && [$a yMin] == [$b yMin]} {
                set widest [expr {max($widest, $gap_x)}]
            }
            if {$gap_y > 0 && [$a xMin] == [$b xMin] && $gap_y < 50} {
                set widest [expr {max($widest, $gap_y)}]
            }
        }
    }
    verdict [expr {$widest <= 12.0}] [format "widest channel between slices %.2f um (target 12 or less)" $widest]
}

# Scan chains: trace each from scan_in to scan_out. A link may pass through buffers that placement added,
# so search the buffer tree of each net for the next scan input.
proc next_flop {net} {
    set waiting [list $net]
    set seen 0
    while {[llength $waiting] && [incr seen] < 200} {
        set waiting [lassign $waiting net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

# True where the net reaches the port through buffers
proc reaches_port {net port} {
    set waiting [list $net]
    set seen 0
    while {[llength $waiting] && [incr seen] < 200} {
        set waiting [lassign $waiting net]
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} {
                return 1
            }
        }
        foreach term [$net getITerms] {
            set master [[[$term getInst] getMaster] getName]
            if {![$term isOutputSignal] && [regexp {^(BUF|HB)} $master]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            }
        }
    }
    return 0
}

set chains [expr {$slice ? {0 1 2 3} : {32 33 34 35 36 37 38}}]
set on_chain 0
foreach index $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {![reaches_port $net "scan_out\[$index\]"]} {
        set flop [next_flop $net]
        if {$flop eq ""} {
            break
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    verdict [reaches_port $net "scan_out\[$index\]"] "chain $index reaches scan_out with $length flops"
    incr on_chain $length
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[string match DFFHQN* $master]} {
        incr plain
    }
}
verdict [expr {$on_chain == $flops && $plain == 0}] "$on_chain of $flops scan flops on chains, $plain plain flops left"

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
