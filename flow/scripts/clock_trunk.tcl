# Clock trunk of the top

# The trunk is built before the tree. From the clk pin it climbs the spine to a common point halfway between the
# lowest and the highest slice row, then climbs on in steps of half a row pitch; each row's feeder turns down from
# the step where the climb and the descent add up to the same length, so that every path from the common point is
# the same number of equal buffers, each driving two branches of the same wire. Each row node feeds a buffer beside
# each slice's clk pin and short chains to taps at the top's clock gates. The tree builder grows only the trees
# below the taps, and each gate drives its registers directly. After the tree, clock_trunk_hang delays each tap
# and each gate until the registers behind it arrive with the slices' registers.

set ::clock_trunk [dict create taps {} slices {} buffers 0]

# Fix an instance of the trunk on the free row site nearest to (x, y) um, so that neither legalisation nor repair
# moves or resizes it: legalisation had moved a tap 88 um, and repair had swapped trunk buffers to another Vt. A
# site is free where no placed cell stands, within 3 um in height; failing that, where no trunk cell stands, and
# legalisation moves the logic aside. A free site farther away had put a stage 111 um from its gate (trial clk3).
proc trunk_place {inst x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set width [$master getWidth]
    set left [expr {round($x * $units - $width / 2)}]
    set bottom [expr {round($y * $units - [$master getHeight] / 2)}]
    if {![dict exists $::clock_trunk sites]} {
        trunk_sites
    }

    # Try the rows nearest in height first, and in each row the place nearest to the point
    set candidates {}
    dict for {row_y segments} [dict get $::clock_trunk sites] {
        foreach segment $segments {
            lassign $segment row_x0 row_x1 orient pitch
            if {$left >= $row_x0 - 20 * $pitch && $left <= $row_x1 + 20 * $pitch} {
                lappend candidates [concat [list [expr {abs($row_y - $bottom)}] $row_y] $segment]
            }
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 40]
    set free 0
    foreach kind {cells trunk} {
        set taken [dict get $::clock_trunk $kind]
        foreach candidate $candidates {
            lassign $candidate distance row_y row_x0 row_x1 orient pitch
            if {$kind eq "cells" && $distance > 3 * $units} {
                continue
            }
            set span [expr {int(ceil($width / double($pitch)))}]
            set column [expr {max(0, min(($row_x1 - $row_x0) / $pitch - $span, round(($left - $row_x0) / double($pitch))))}]
            # The fallback searches 26 um to either side, past a blocked stretch of a row channel
            set shifts [expr {$kind eq "cells" ? 80 : 960}]
            for {set shift 0} {$shift < $shifts} {incr shift} {
                set trial [expr {$column + ($shift % 2 ? 1 : -1) * (($shift + 1) / 2)}]
                set free [expr {$trial >= 0 && $row_x0 + ($trial + $span) * $pitch <= $row_x1}]
                if {$free && [dict exists $taken "$row_y $row_x0"]} {
                    foreach used [dict get $taken "$row_y $row_x0"] {
                        lassign $used from to
                        if {$trial < $to && $trial + $span > $from} {
                            set free 0
                            break
                        }
                    }
                }
                if {$free} {
                    break
                }
            }
            if {$free} {
                break
            }
        }
        if {$free} {
            break
        }
    }
    if {!$free} {
        error "clock_trunk: no free site near ($x, $y) for [$inst getName]"
    }
    foreach kind {cells trunk} {
        set taken [dict get $::clock_trunk $kind]
        dict lappend taken "$row_y $row_x0" [list $trial [expr {$trial + $span}]]
        dict set ::clock_trunk $kind $taken
    }
    $inst setOrient $orient
    $inst setLocation [expr {$row_x0 + $trial * $pitch}] $row_y
    $inst setPlacementStatus FIRM
}

# Rows by height, and the site columns that placed cells take in each row
proc trunk_sites {} {
    set block [ord::get_db_block]
    set sites {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend sites [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set cells {}
    set trunk {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $sites [$box yMin]]} {
            continue
        }
        foreach segment [dict get $sites [$box yMin]] {
            lassign $segment row_x0 row_x1 orient pitch
            if {[$box xMin] >= $row_x0 && [$box xMin] < $row_x1} {
                set used [list [expr {([$box xMin] - $row_x0) / $pitch}] \
                    [expr {([$box xMax] - $row_x0 + $pitch - 1) / $pitch}]]
                dict lappend cells "[$box yMin] $row_x0" $used
                # Keep the fallback off fixed cells too: it put a trunk buffer on a tap cell in trials t5pa to
                # t5pc, which the detailed placer cannot move (DPL-0033)
                if {[string match clock_* [$inst getName]] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
                    dict lappend trunk "[$box yMin] $row_x0" $used
                }
            }
        }
    }

    # Take the sites under placement blockages too, such as the row channels in front of the moat
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        dict for {row_y segments} $sites {
            if {$row_y < [$box yMin] || $row_y >= [$box yMax]} {
                continue
            }
            foreach segment $segments {
                lassign $segment row_x0 row_x1 orient pitch
                if {[$box xMax] <= $row_x0 || [$box xMin] >= $row_x1} {
                    continue
                }
                set used [list [expr {max(0, ([$box xMin] - $row_x0) / $pitch)}] \
                    [expr {(min([$box xMax], $row_x1) - $row_x0 + $pitch - 1) / $pitch}]]
                dict lappend cells "$row_y $row_x0" $used
                dict lappend trunk "$row_y $row_x0" $used
            }
        }
    }
    dict set ::clock_trunk sites $sites
    dict set ::clock_trunk cells $cells
    dict set ::clock_trunk trunk $trunk
}

# Place one trunk buffer at (x, y) um, driven by a net, and return the net it drives
proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] ${name}_buffer]
    trunk_place $inst $x $y
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    dict incr ::clock_trunk buffers
    return $output
}

# Place buffers at equal steps along a path of points, no step longer than a segment (um), and return the last net;
# the buffers are numbered from first
proc trunk_chain {name input points segment {first 1}} {
    set length 0.0
    set legs {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $leg]
        set length [expr {$length + $leg}]
    }
    set steps [expr {max(1, int(ceil($length / $segment - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        set number [expr {$first + $step - 1}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 size
            if {$along <= $size + 1e-6} {
                break
            }
            set along [expr {$along - $size}]
        }
        set fraction [expr {$size > 0 ? $along / $size : 1.0}]
        set net [trunk_buffer "${name}_$number" [expr {$x0 + ($x1 - $x0) * $fraction}] \
            [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
    }
    return $net
}

# Place a load that stands for a missing branch: one buffer input at the branch's first step
proc trunk_load {name x y input} {
    set net [trunk_buffer $name $x $y $input]
    set output [$net getFirstOutput]
    [$output getInst] setDoNotTouch 0
    $output disconnect
    [$output getInst] setDoNotTouch 1
    odb::dbNet_destroy $net
}

# Order two heights by their distance from a third
proc trunk_nearer {height first second} {
    return [expr {abs($first - $height) < abs($second - $height) ? -1 : 1}]
}

# Split sinks, each a list of its pin and place, by bisection across their wider spread until each group spreads
# over no more than a span (um, width plus height)
proc trunk_split {members span} {
    set xs [lmap entry $members {lindex $entry 1}]
    set ys [lmap entry $members {lindex $entry 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] < 2 || $spread_x + $spread_y <= $span} {
        return [list $members]
    }
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [trunk_split [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [trunk_split [lrange $sorted $half end] $span]]
}

# Move a point out of every slice, to the nearest outside edge
proc trunk_outside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - 1.0}] $y [expr {$x - $x0}]] [list [expr {$x1 + 1.0}] $y [expr {$x1 - $x}]] \
                [list $x [expr {$y0 - 1.0}] [expr {$y - $y0}]] [list $x [expr {$y1 + 1.0}] [expr {$y1 - $y}]]]
            lassign [lindex [lsort -real -index 2 $moves] 0] x y
        }
    }
    return [list $x $y]
}

# Build the trunk, connect the slices and the taps, and name the nets that the tree builder may grow
proc clock_trunk_build {} {
    foreach setting {CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SEGMENT CLOCK_TRUNK_STAGE CLOCK_TAP_SPAN CLOCK_TAP_STEP CTS_BUF_LIST} {
        if {![info exists ::env($setting)]} {
            error "clock_trunk: $setting is not set"
        }
    }
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set clock [$block findNet clk]
    set port [$block findBTerm clk]
    if {$clock eq "NULL" || $port eq "NULL"} {
        error "clock_trunk: no clk port and net"
    }

    # Sinks of the root net: slice pins, clock gates and the few ungated flops
    set slices {}
    set sinks {}
    foreach iterm [$clock getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set entry [list $iterm [expr {$x / $units}] [expr {$y / $units}]]
        if {[[$inst getMaster] isBlock]} {
            lappend slices $entry
        } else {
            lappend sinks $entry
        }
    }
    if {![llength $slices]} {
        error "clock_trunk: no slice on clk"
    }

    # Rows from the slice pins: the west column gives each row's height, the pins' middle gives the spine
    set boxes {}
    set west_x 1e30
    set east_x -1e30
    foreach entry $slices {
        lassign $entry iterm x y
        set west_x [expr {min($west_x, $x)}]
        set east_x [expr {max($east_x, $x)}]
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
    set spine [expr {($west_x + $east_x) / 2.0}]
    set levels {}
    set west_boxes {}
    foreach entry $slices box $boxes {
        lassign $entry iterm x y
        if {$x == $west_x} {
            lappend levels $y
            lappend west_boxes $box
        }
    }
    set levels [lsort -real $levels]
    set west_boxes [lsort -real -index 1 $west_boxes]
    set first [lindex $levels 0]
    set pitch [expr {([lindex $levels end] - $first) / ([llength $levels] - 1)}]

    set rows [llength $levels]
    dict set ::clock_trunk rows $rows
    puts [format "clock_trunk: %d rows from %.2f um at a pitch of %.3f um, spine at x = %.3f um, %d slices, %d top sinks" \
        $rows $first $pitch $spine [llength $slices] [llength $sinks]]

    # Corridors across the west column: the south strip, the row channels and the north strip. The north strip is
    # 87 um tall beside the notch, so its corridor runs as far above the slice's edge as the south strip's runs below
    # its slice, not in its middle.
    set corridors {}
    set core_y0 [expr {[[$block getCoreArea] yMin] / $units}]
    set below $core_y0
    foreach box $west_boxes {
        lappend corridors [expr {($below + [lindex $box 1]) / 2.0}]
        set below [lindex $box 3]
    }
    set north [expr {($below + [[$block getCoreArea] yMax] / $units) / 2.0}]
    set south_half [expr {([lindex $west_boxes 0 1] - $core_y0) / 2.0}]
    lappend corridors [expr {min($north, $below + $south_half)}]

    # The row channel above the west slice beside the notch's inner corner held the L2 port registers, whose local
    # wires filled it: a chain along it detoured over the slice above and back, about 430 um of route for 65 um (runs
    # record 033). With the registers in the north strip it still holds part of the L2 arbiter's logic (runs record
    # 035). West chains take the nearest other corridor.
    lassign $::env(TOP_OUTLINE) - - - - - notch_y
    set l2_corridor -1
    set index 0
    foreach box $west_boxes {
        incr index
        if {$notch_y >= [lindex $box 1] && $notch_y < [lindex $box 3]} {
            set l2_corridor $index
        }
    }
    if {$l2_corridor < 0} {
        error "clock_trunk: no west slice beside the notch's inner corner at y = $notch_y um"
    }
    set chain_corridors [lreplace $corridors $l2_corridor $l2_corridor]
    set column_x0 [lindex $west_boxes 0 0]
    puts [format "clock_trunk: west corridors at %s um, the row channel beside the notch's corner at %.1f um left out" \
        [join [lmap y $chain_corridors {format %.1f $y}] ", "] [lindex $corridors $l2_corridor]]

    # Take every sink off the root net
    foreach entry [concat $slices $sinks] {
        [lindex $entry 0] disconnect
    }

    # Root buffer at the pin, then equal steps up the spine to the common point
    set pin [lindex [$port getBPins] 0]
    set pin_box [$pin getBBox]
    set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set root_y [expr {[$pin_box yMax] / $units + 1.0}]
    set root [trunk_buffer clock_trunk_root $root_x $root_y $clock]
    set common [expr {$first + $pitch * ($rows - 1) / 2.0}]
    set climb [trunk_chain clock_trunk_spine $root [list [list $root_x $root_y] [list $spine $root_y] [list $spine $common]] \
        $::env(CLOCK_TRUNK_SEGMENT)]

    # Climb in half pitches; row j turns down at the j-th step and descends rows - 1 - j steps. Every buffer after
    # the common point drives two branches of one step, the descent's second branch a load.
    set step [expr {$pitch / 2.0}]
    set row_nets {}
    for {set row 0} {$row < $rows} {incr row} {
        set turn [expr {$common + $step * $row}]
        if {$row == $rows - 1} {
            dict set row_nets $row $climb
            break
        }
        set descent [trunk_buffer clock_trunk_down_${row}_1 $spine [expr {$turn - $step}] $climb]
        for {set count 2} {$count <= $rows - 1 - $row} {incr count} {
            trunk_load clock_trunk_load_${row}_$count $spine [expr {$turn - $step * ($count - 2)}] $descent
            set descent [trunk_buffer clock_trunk_down_${row}_$count $spine [expr {$turn - $step * $count}] $descent]
        }
        dict set row_nets $row $descent
        set climb [trunk_buffer clock_trunk_up_[expr {$row + 1}] $spine [expr {$turn + $step}] $climb]
    }

    # Row nodes: a buffer at each slice pin, with a load where a row has one slice only, and one buffer for the top
    for {set row 0} {$row < $rows} {incr row} {
        set level [expr {$first + $pitch * $row}]
        set net [dict get $row_nets $row]
        set found 0
        foreach entry $slices {
            lassign $entry iterm x y
            if {abs($y - $level) > 1.0} {
                continue
            }
            set name [[$iterm getInst] getName]
            set offset [expr {$x < $spine ? 1.0 : -1.0}]
            set feed [trunk_buffer clock_slice_$name [expr {$x + $offset}] $y $net]
            $iterm connect $feed
            dict set ::clock_trunk slices $name [[$feed getFirstOutput] getInst]
            incr found
        }
        if {$found == 1} {
            trunk_load clock_row_load_$row [expr {$east_x - 1.0}] $level $net
        }
        dict set ::clock_trunk top_nets $row [trunk_buffer clock_row_$row $spine [expr {$level + 1.0}] $net]
    }

    # Top sinks by row, by side and apart from the few ungated flops, which lack a gate's delay, each group split
    # until its sinks spread over no more than CLOCK_TAP_SPAN um; the west side reaches its taps through the
    # corridor nearest to them
    set groups {}
    foreach entry $sinks {
        lassign $entry iterm x y
        set row [expr {max(0, min($rows - 1, int(round(($y - $first) / $pitch))))}]
        set side [expr {$x < ([lindex $west_boxes 0 0] + $west_x) / 2.0 ? "west" : "spine"}]
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            append side _ungated
        }
        dict lappend groups "$row $side" $entry
    }
    set taps {}
    dict for {key members} $groups {
        set part 0
        foreach group [trunk_split $members $::env(CLOCK_TAP_SPAN)] {
            lappend taps [concat $key [incr part]] $group
        }
    }
    foreach {key members} $taps {
        lassign $key row side part
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        lassign [trunk_outside [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $boxes] tap_x tap_y
        set level [expr {$first + $pitch * $row + 1.0}]
        set path [list [list $spine $level]]
        # A west chain turns off the spine into its corridor. A tap in the west strip, or in that corridor, is
        # reached along it. A tap in the channel that the chains leave out is reached from the corridor on the
        # other side of the slice between them, by one step of the trunk's length across the slice, since no cell
        # stands there. Reached from the west strip along its own channel, such a tap came 37 ps after the slices'
        # registers before any delay was added.
        set name clock_tap_${row}_${side}_$part
        set input [dict get $::clock_trunk top_nets $row]
        set step $::env(CLOCK_TAP_STEP)
        if {[string match west* $side]} {
            set corridor [lindex [lsort -command [list trunk_nearer $tap_y] $chain_corridors] 0]
            lappend path [list $spine $corridor] [list $tap_x $corridor]
            if {$tap_x >= $column_x0 && abs($tap_y - $corridor) > 6.0} {
                set input [trunk_chain $name $input $path $step]
                regexp {_(\d+)$} [$input getName] -> crossed
                set path [list [list $tap_x $corridor]]
                set step $::env(CLOCK_TRUNK_SEGMENT)
                if {abs($tap_y - $corridor) > $step} {
                    error [format "clock_trunk: %s would cross %.1f um of slice, more than a trunk step" $name \
                        [expr {abs($tap_y - $corridor)}]]
                }
            }
        }
        lappend path [list $tap_x $tap_y]
        set net [trunk_chain $name $input $path $step [expr {[info exists crossed] ? $crossed + 1 : 1}]]
        unset -nocomplain crossed
        foreach entry $members {
            [lindex $entry 0] connect $net
        }
        dict set ::clock_trunk taps $net [[$net getFirstOutput] getInst]
        regexp {_(\d+)$} [$net getName] -> steps
        puts [format "clock_trunk: tap %d %s %d at (%.1f, %.1f) um, %d sinks, %d buffers from the row node" \
            $row $side $part $tap_x $tap_y [llength $members] $steps]
    }
    puts "clock_trunk: [dict get $::clock_trunk buffers] trunk buffers placed"

    # Let the tree builder grow only the leaves below each tap, and the ring clock's tree; each clock gate drives its
    # registers itself
    set nets [lmap net [dict keys [dict get $::clock_trunk taps]] {$net getName}]
    foreach other [all_clocks] {
        foreach source [get_property $other sources] {
            set name [get_full_name $source]
            set port [$block findBTerm $name]
            if {$name ne "clk" && $port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend nets [[$port getNet] getName]
            }
        }
    }
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $nets " "]]
    puts "clock_trunk: the tree is built below [llength $nets] nets"
}

# Clock pins of the registers below a clock net, through buffers and clock gates
proc trunk_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Mean late arrival over pins
proc trunk_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# Put a trunk buffer in front of a clock input, beside it
proc trunk_delay {input name} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set inst [$input getInst]
    set feed [$input getNet]
    lassign [$input getAvgXY] found x y
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] ${name}_buffer]
    trunk_place $delay [expr {$x / $units}] [expr {$y / $units}]
    [$delay findITerm A] connect $feed
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $delay setDoNotTouch 1
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $net
    $inst setDoNotTouch $kept
    dict incr ::clock_trunk stages
}

# Clock inputs below a tap, through the tree's buffers: each clock gate's or ungated flop's, with its registers
proc trunk_units {net} {
    set units {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[string match ICG* $master]} {
                set pins [trunk_registers [[$inst findITerm GCLK] getNet]]
                if {[llength $pins]} {
                    lappend units [list $iterm $pins]
                }
            } else {
                lappend units [list $iterm [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]]
            }
        }
    }
    return $units
}

# Mean arrival of each unit's registers
proc trunk_unit_means {found} {
    return [lmap unit $found {trunk_mean [lindex $unit 1]}]
}

# After the tree: hang the top's registers at the slices' registers, the slice pins' mean arrival plus the slices'
# own mean insertion. Each tap is delayed until the latest of its gates that is not past the target meets it, then
# each gate and ungated flop until its registers' mean arrival meets it, in stages of the trunk's buffer.
proc clock_trunk_hang {insertion} {
    set taps [dict get $::clock_trunk taps]
    set slices [dict get $::clock_trunk slices]
    set pins [lmap name [dict keys $slices] {get_pins $name/clk}]
    set stage $::env(CLOCK_TRUNK_STAGE)
    set tolerance [expr {$stage / 2.0}]

    # Time without the constraints' derates, as the slices' insertion was measured; post_cts.tcl reads the
    # constraints again afterwards
    unset_timing_derate

    # Gates and ungated flops below each tap, with their registers
    set units {}
    dict for {net buffer} $taps {
        set found [trunk_units $net]
        if {[llength $found]} {
            dict set units $net $found
        } else {
            puts "clock_trunk: [$net getName] clocks no register"
        }
    }
    dict set ::clock_trunk stages 0

    estimate_parasitics -placement
    set before {}
    dict for {net found} $units {
        dict set before $net [trunk_mean [concat {*}[lmap unit $found {lindex $unit 1}]]]
    }

    # Stop where a whole tap comes later than the slices' registers: its chain is too long for the trunk's design,
    # and delaying the slices instead would lengthen every clock path
    set target [expr {[trunk_mean $pins] + $insertion}]
    dict for {net found} $units {
        set earliest [tcl::mathfunc::min {*}[trunk_unit_means $found]]
        if {$earliest > $target + $tolerance} {
            error [format "clock_trunk: %s arrives at %.1f ps at the earliest, after the slices' registers at %.1f ps" \
                [$net getName] $earliest $target]
        }
    }

    # Cells were placed and moved by the tree builder, so take the free sites afresh
    trunk_sites

    # Fix for each tap the gates that the tap's delay aims at: those not already past the target. Aiming at the
    # latest of whatever is left after each round pushed a tap's other gates 50 ps past the target (trial clk5).
    set target [expr {[trunk_mean $pins] + $insertion}]
    set aims {}
    dict for {net found} $units {
        set aim {}
        foreach mean [trunk_unit_means $found] {
            lappend aim [expr {$mean <= $target + $tolerance}]
        }
        dict set aims $net $aim
    }

    # Delay the taps, then the units
    foreach level {tap unit} {
        for {set round 1} {$round <= 12} {incr round} {
            set target [expr {[trunk_mean $pins] + $insertion}]
            set added 0
            dict for {net found} $units {
                set means [trunk_unit_means $found]
                if {$level eq "tap"} {
                    set reachable {}
                    foreach mean $means aimed [dict get $aims $net] {
                        if {$aimed} {
                            lappend reachable $mean
                        }
                    }
                    if {![llength $reachable]} {
                        continue
                    }
                    set deficit [expr {$target - [tcl::mathfunc::max {*}$reachable]}]
                    if {$deficit > $tolerance} {
                        set input [[dict get $taps $net] findITerm A]
                        for {set count 1} {$count <= max(1, int($deficit / $stage) - 1)} {incr count} {
                            trunk_delay $input [$net getName]_delay_${round}_$count
                            set input [[dict get $taps $net] findITerm A]
                        }
                        incr added
                    }
                    continue
                }
                foreach unit $found mean $means {
                    set deficit [expr {$target - $mean}]
                    if {$deficit > $tolerance} {
                        set input [lindex $unit 0]
                        set name [string map {/ _ \\ {} [ _ ] _ . _} [[$input getInst] getName]]
                        for {set count 1} {$count <= max(1, int($deficit / $stage) - 1)} {incr count} {
                            trunk_delay $input clock_hang_${name}_${round}_$count
                        }
                        incr added
                    }
                }
            }
            if {$added == 0} {
                break
            }
            estimate_parasitics -placement
        }
    }

    # Keep the repair after the tree from cloning gates: a clone made after the hang falls out of its alignment
    # (trial clk2 had five), and dont_touch on the gates stops repair where it buffers their enables (ODB-0370)
    set ::env(SKIP_GATE_CLONING) 1

    # Report each tap and the spread of all the top's registers
    set target [expr {[trunk_mean $pins] + $insertion}]
    puts [format "clock_trunk: slice pins at %.1f ps, slice registers near %.1f ps, %d stages added" \
        [trunk_mean $pins] $target [dict get $::clock_trunk stages]]
    set all {}
    dict for {net found} $units {
        set arrivals [lmap pin [concat {*}[lmap unit $found {lindex $unit 1}]] {get_property $pin arrival_max_rise}]
        set all [concat $all $arrivals]
        set means [trunk_unit_means $found]
        puts [format "clock_trunk: %s %d gates, %d registers, mean %.1f ps before, %+.1f after; gates %+.1f to %+.1f, registers %+.1f to %+.1f ps" \
            [$net getName] [llength $found] [llength $arrivals] [dict get $before $net] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}] \
            [expr {[tcl::mathfunc::min {*}$means] - $target}] [expr {[tcl::mathfunc::max {*}$means] - $target}] \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $target}] [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]]
    }
    puts [format "clock_trunk: top registers %d, %+.1f to %+.1f ps around %.1f ps" [llength $all] \
        [expr {[tcl::mathfunc::min {*}$all] - $target}] [expr {[tcl::mathfunc::max {*}$all] - $target}] $target]
}
