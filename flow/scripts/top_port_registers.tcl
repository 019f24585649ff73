# Port registers beside their pins
# The raster and pass-mask paths meet the revised budgets only with their registers at the pins. Left to the placer,
# the pass-mask registers spread along the spine between the slices and the notch (runs record 024), and the L2 port
# registers went to the north edge. The L2 port registers are held in the north strip below their pins
# (TOP_L2_REGISTERS, flow/top/config.mk): held near the notch's inner corner, where the revised floorplan's east-edge
# pins would reach them (runs record 025), they drew the L2 arbiter's logic into the row channel above the slice there
# and the base's global route overflowed by 4,293 tracks, against 566 in the north strip (runs record 035). The
# registers are held through global placement and then left to the detailed placer to legalize.

# Set the caller's block, units, core, site_width and row_height, and the notch's inner corner notch_x and notch_y,
# in database units
proc port_register_frame {} {
    uplevel 1 {
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set site [[lindex [$block getRows] 0] getSite]
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        lassign $::env(TOP_OUTLINE) - - - - - notch_y notch_x
        set notch_x [expr {round($notch_x * $units)}]
        set notch_y [expr {round($notch_y * $units)}]
    }
}

proc port_register_is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_register_is_repeater {inst} {
    return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

# Follow a port's net through inverters and buffers to its one register, pin side first
proc port_register_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {$net ne "NULL" && [llength $chain] < 4} {
        set next {}
        foreach iterm [$net getITerms] {
            if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            return {}
        }
        set inst [lindex $next 0]
        lappend chain $inst
        if {[port_register_is_register $inst]} {
            return $chain
        }
        if {![port_register_is_repeater $inst]} {
            return {}
        }
        set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
    }
    return {}
}

# Spread the L2 port registers over the spine beside the notch, from its inner corner up to the row channel above the
# slice there, and over 120 um of that channel west of the spine. Every cut of the spine between the corner and the
# north edge carries the base's 559 L2 wires whichever side of it the registers stand, but registers above the
# corner take their own pin wires and the fill broadcast to the upper slices off the corner. Held as one block on the
# notch-south strip, the registers gave 7,109 tracks of global-route overflow (t4 of runs record 025), over half of
# it where the router cut through the notch; spread here on the same floorplan, 5,390. The registers of the westmost
# north-edge pins take the westmost places in the channel, from where their wires climb onto M7 over the west column.
proc port_registers_spread_l2 {registers {mode corner}} {
    port_register_frame
    set margin [expr {round(1.0 * $units)}]

    # Find the spine and the row channel above the slice beside the corner from the slices
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "depth_slice"} {
            continue
        }
        set box [$inst getBBox]
        set side [expr {([$box xMin] + [$box xMax]) / 2 < $notch_x ? "west" : "east"}]
        lappend $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spine_x0 [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
    set spine_x1 [tcl::mathfunc::min {*}[lmap box $east {lindex $box 0}]]
    set beside [lindex [lsort -real -index 1 [lmap box $west {expr {[lindex $box 3] > $notch_y ? $box : [list 0 1e12 0 0]}}]] 0]
    set channel_y0 [lindex $beside 3]
    set channel_y1 [tcl::mathfunc::min {*}[lmap box $west {expr {[lindex $box 1] > $channel_y0 ? [lindex $box 1] : 1e12}}]]
    set channel_y1 [expr {int($channel_y1)}]

    # Take the spine from the notch's corner up to the channel's top, and 120 um of the channel west of the spine. The
    # channel in front of the moat is blocked (port_registers_block_moat), because a register there reaches its
    # north-edge pin only across a slice strip with no vertical track. The channel part reaches further west by the
    # moat's width instead.
    set channel_length [expr {round(120.0 * $units)}]
    set band [expr {round(([info exists ::env(SLICE_BAND)] ? $::env(SLICE_BAND) : 0) * $units)}]
    set moat [expr {round(([info exists ::env(SLICE_BAND_MOAT)] ? $::env(SLICE_BAND_MOAT) : 0) * $units)}]
    set channel_y0 [expr {$channel_y0 + $margin}]
    set channel_y1 [expr {$channel_y1 - $margin}]
    set areas [list [list [expr {$spine_x0 + $margin}] [expr {$notch_y + $margin}] [expr {$spine_x1 - $margin}] $channel_y1]]
    if {$mode eq "strip"} {
        # The spine beside the notch below the row channel, and 100 um of the notch-south strip east of the spine
        set strip_y0 [tcl::mathfunc::max {*}[lmap box $east {lindex $box 3}]]
        set areas [list [list [expr {$spine_x0 + $margin}] [expr {$notch_y + $margin}] [expr {$spine_x1 - $margin}] \
            [expr {$channel_y0 - 2 * $margin}]] \
            [list [expr {$spine_x1 + $margin}] [expr {$strip_y0 + $margin}] [expr {$spine_x1 + round(100.0 * $units)}] \
            [expr {$notch_y - $margin}]]]
    } elseif {$moat > 0} {
        set moat_x1 [expr {$spine_x0 - $band}]
        set moat_x0 [expr {$moat_x1 - $moat}]
        lappend areas [list [expr {$spine_x0 - $channel_length - $moat}] $channel_y0 [expr {$moat_x0 - $margin}] $channel_y1]
        lappend areas [list [expr {$moat_x1 + $margin}] $channel_y0 $spine_x0 $channel_y1]
    } else {
        lappend areas [list [expr {$spine_x0 - $channel_length}] $channel_y0 $spine_x0 $channel_y1]
    }
    set area 0.0
    foreach box $areas {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }

    # Lay a lattice of places twice as wide as high over the areas, shrunk until every register has one
    set count [llength $registers]
    set width [expr {round(1.5 * $units)}]
    set pitch [expr {sqrt($area / $count / 2.0)}]
    while {1} {
        set rows [expr {max(1, round($pitch / $row_height))}]
        set sites [expr {max(1, round(2 * $pitch / $site_width))}]
        set places {}
        foreach box $areas {
            lassign $box x0 y0 x1 y1
            set first_x [expr {[$core xMin] + (($x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            set first_y [expr {[$core yMin] + (($y0 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
            for {set x $first_x} {$x + $width <= $x1} {incr x [expr {$sites * $site_width}]} {
                for {set y $first_y} {$y + $row_height <= $y1} {incr y [expr {$rows * $row_height}]} {
                    lappend places [list $x $y]
                }
            }
        }
        if {[llength $places] >= $count} {
            break
        }
        set pitch [expr {$pitch * 0.95}]
    }

    # Give the registers of the westmost pins the westmost places, spread evenly over the lattice
    set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]
    set index 0
    foreach item [lsort -real -index 0 $registers] {
        set register [lindex $item 1]
        lassign [lindex $places [expr {$index * [llength $places] / $count}]] x y
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend ::port_register_insts $register
        incr index
    }
    puts "top_port_registers: spread $count L2 port registers over [format %.0f [expr {$area / $units / $units}]] um2\
        of the spine beside the notch and the row channel above it, every $rows rows and $sites sites"
}

# Spread the L2 port registers over the north strip below their pins, in the same order along the edge, over the
# strip's rows within TOP_L2_NORTH_DEPTH um (20 unless set) of the north edge. Each register stands at its pin's x,
# in the row given by its rank modulo the rows, so that neighbours along the edge stand in different rows.
proc port_registers_north_l2 {registers} {
    port_register_frame
    set margin [expr {round(1.0 * $units)}]
    set north_y [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "depth_slice" ? [[$inst getBBox] yMax] : 0}}]]
    set depth [expr {round(([info exists ::env(TOP_L2_NORTH_DEPTH)] ? $::env(TOP_L2_NORTH_DEPTH) : 20.0) * $units)}]
    set x0 [expr {[$core xMin] + $margin}]
    set x1 [expr {$notch_x - $margin - round(1.5 * $units)}]
    set y1 [expr {[$core yMax] - $margin}]
    set y0 [expr {max($north_y + $margin, $y1 - $depth)}]
    set count [llength $registers]
    set rows [expr {($y1 - $y0) / $row_height}]
    set index 0
    foreach item [lsort -real -index 0 $registers] {
        lassign $item pin_x register
        set x [expr {min($x1, max($x0, round($pin_x)))}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set row [expr {$index % $rows}]
        set y [expr {[$core yMin] + (($y1 - [$core yMin]) / $row_height - 1 - $row) * $row_height}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend ::port_register_insts $register
        incr index
    }
    puts "top_port_registers: spread $count L2 port registers below their pins over the north strip's $rows rows\
        nearest the north edge"
}

# Keep cells out of the row channels where they face the moat, the strip past each band's inner edge where the global
# router takes M7 off its grid (SLICE_BAND_MOAT in flow/scripts/top_grt.tcl). A cell there that connects across a
# slice finds neither a vertical track over the slice nor a horizontal one, since the slice blocks M6 outside its
# band. In trial t5bi of runs record 026, 731 of the 865 tracks of overflow lay over the moat of W3 and W4, at zero
# capacity, where the arbiter's packing logic in the channels on either side of W3 crossed it. The blockages are
# cut around the tap cells, because a tap cell inside a blockage fails the detailed placer's row check.
proc port_registers_block_moat {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set band [expr {round(([info exists ::env(SLICE_BAND)] ? $::env(SLICE_BAND) : 0) * $units)}]
    set moat [expr {round(([info exists ::env(SLICE_BAND_MOAT)] ? $::env(SLICE_BAND_MOAT) : 0) * $units)}]
    if {$moat <= 0} {
        return
    }

    # Find the channels between the slices of each column, and the moat's columns above them
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "depth_slice"} {
            dict lappend columns [[$inst getBBox] xMin] $inst
        }
    }
    set boxes {}
    dict for {x column} $columns {
        set column [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
        for {set row 1} {$row < [llength $column]} {incr row} {
            set below [[lindex $column [expr {$row - 1}]] getBBox]
            set above [lindex $column $row]
            set box [$above getBBox]
            if {[$above getOrient] eq "R0"} {
                set x1 [expr {[$box xMax] - $band}]
                set x0 [expr {$x1 - $moat}]
            } else {
                set x0 [expr {[$box xMin] + $band}]
                set x1 [expr {$x0 + $moat}]
            }
            lappend boxes [list $x0 [$below yMax] $x1 [$box yMin]]
        }
    }

    # Block each row's stretch between its tap cells
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
        }
    }
    set count 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
                continue
            }
            set start $x0
            foreach tap [lsort -integer -index 0 $taps] {
                lassign $tap tap_x0 tap_y tap_x1
                if {$tap_y != [$row_box yMin] || $tap_x1 <= $x0 || $tap_x0 >= $x1} {
                    continue
                }
                if {$tap_x0 > $start} {
                    odb::dbBlockage_create $block $start [$row_box yMin] $tap_x0 [$row_box yMax]
                    incr count
                }
                set start $tap_x1
            }
            if {$start < $x1} {
                odb::dbBlockage_create $block $start [$row_box yMin] $x1 [$row_box yMax]
                incr count
            }
        }
    }
    puts "top_port_registers: [llength $boxes] row channels kept free of cells over [expr {$moat / double($units)}] um\
        past the bands ($count blockages)"
}

# Hold each chain on the sites inward from its pin
proc port_registers_hold {} {
    port_register_frame
    set gap [expr {round(1.0 * $units)}]
    set ::port_register_insts {}
    set ports 0
    set missed {}
    set l2_registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match rop_* $name] && ![string match rast_* $name] && ![string match l2_* $name]} {
            continue
        }
        set chain [port_register_chain $bterm]
        if {$chain eq {}} {
            lappend missed $name
            continue
        }
        incr ports

        # Keep the L2 port registers for the spread below, with their pin's place along the north edge
        if {[string match l2_* $name]} {
            set box [$bterm getBBox]
            lappend l2_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $chain end]]
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Step inward: east from the west edge, west from the notch's west edge, south from its south edge
        if {$x < [$core xMin]} {
            lassign [list 1 0 [expr {[$core xMin] + $gap}] $y] dx dy x y
        } elseif {abs($x - $notch_x) < $gap} {
            lassign [list -1 0 [expr {$notch_x - $gap}] $y] dx dy x y
        } else {
            lassign [list 0 -1 $x [expr {$notch_y - $gap - $row_height}]] dx dy x y
        }
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        foreach inst $chain {
            set width [[$inst getMaster] getWidth]
            set left [expr {$dx < 0 ? $x - $width : $x}]
            set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            lappend ::port_register_insts $inst
            if {$dx != 0} {
                set x [expr {$x + $dx * ($width + $site_width)}]
            } else {
                set y [expr {$y - $row_height}]
            }
        }
    }
    puts "top_port_registers: held [llength $::port_register_insts] cells on the paths of\
        [expr {$ports - [llength $l2_registers]}] raster and pass-mask ports beside their pins"
    # TOP_L2_REGISTERS: north (unless set) holds the L2 port registers below their pins in the north strip, corner
    # spreads them near the notch's inner corner, strip over the spine beside the notch and the notch-south strip,
    # free leaves them to the placer (trials of runs record 035)
    set where [expr {[info exists ::env(TOP_L2_REGISTERS)] ? $::env(TOP_L2_REGISTERS) : "north"}]
    switch $where {
        corner { port_registers_spread_l2 $l2_registers }
        strip { port_registers_spread_l2 $l2_registers strip }
        north { port_registers_north_l2 $l2_registers }
        free { puts "top_port_registers: [llength $l2_registers] L2 port registers left to the placer" }
        default { error "top_port_registers: TOP_L2_REGISTERS is $where, not corner, strip, north or free" }
    }
    if {[llength $missed] > 0} {
        puts "top_port_registers: [llength $missed] raster, pass-mask or L2 ports reach no single register: $missed"
    }
}

# Free the held cells for the detailed placer
proc port_registers_release {} {
    foreach inst $::port_register_insts {
        $inst setPlacementStatus PLACED
    }
    puts "top_port_registers: released [llength $::port_register_insts] cells to the detailed placer"
}

# The same file serves both hooks: it holds the cells before global placement and frees them after it
if {[info exists ::port_register_insts]} {
    port_registers_release
} else {
    port_registers_block_moat
    port_registers_hold
}
