# Hang the hardened slices on the top's clock tree

# The tree builder balances a slice by its view's longest insertion and then delays the top's clock gates to match,
# which left the top's registers 170 ps behind the slices' and spread over 200 ps (runs record 011). Instead, the
# slices come off the clock before the tree, and each is hung here on the tree net whose arrival, plus the wire to
# the slice, comes just ahead of the top registers' mean arrival less the slice's own mean insertion (SLICE_INSERTION,
# ps); delay buffers in front of the slice's pin then make up the rest.

# Nets of the tree below a net, through every buffer, up to the clock gates and registers
proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Mean clock arrival at the registers of a clock
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "hang_blocks: no clocked register of $clock"
    }
    return [expr {$total / $count}]
}

proc hang_blocks {pins insertion} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

    estimate_parasitics -placement
    set mean [mean_register_arrival clk]
    set target [expr {$mean - $insertion}]
    puts [format "hang_blocks: top registers' mean arrival %.1f ps, slice pins aimed at %.1f ps" $mean $target]

    # Arrival and place of every net of the tree
    set candidates {}
    foreach net [tree_nets [$block findNet clk]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        lappend candidates [list $net $arrival $x $y]
    }

    # Tap the latest net within 150 um of each slice that arrives 80 ps ahead of the aim, or else the nearest such net
    foreach entry $pins {
        lassign $entry name pin
        set iterm [[$block findInst $name] findITerm $pin]
        lassign [$iterm getAvgXY] found px py
        set best {}
        set best_arrival -1e30
        set nearest {}
        set nearest_distance 1e30
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / $units}]
            if {$arrival > $target - 80.0} {
                continue
            }
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $candidate
            }
            if {$distance <= 150.0 && $arrival > $best_arrival} {
                set best_arrival $arrival
                set best $candidate
            }
        }
        if {$best eq ""} {
            set best $nearest
        }
        lassign $best net arrival x y

        set leaf [odb::dbNet_create $block "${name}_clock"]
        $leaf setSigType CLOCK
        set driver [odb::dbInst_create $block $buffer "${name}_clock_buffer"]
        $driver setLocation [expr {int($px)}] [expr {int($py)}]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $leaf
        $iterm connect $leaf
        puts [format "hang_blocks: %s on %s (%.1f ps, %.0f um away)" $name [$net getName] $arrival \
            [expr {(abs($x - $px) + abs($y - $py)) / $units}]]
    }
    estimate_parasitics -placement
    repair_clock_nets

    # Add delay buffers in front of each slice's pin until its clock comes within 15 ps of the aim
    for {set step 1} {$step <= 12} {incr step} {
        estimate_parasitics -placement
        set added 0
        foreach entry $pins {
            lassign $entry name pin
            set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
            if {$arrival >= $target - 15.0} {
                continue
            }
            set iterm [[$block findInst $name] findITerm $pin]
            set feed [$iterm getNet]
            set net [odb::dbNet_create $block "${name}_clock_$step"]
            $net setSigType CLOCK
            set delay [odb::dbInst_create $block $buffer "${name}_clock_delay_$step"]
            lassign [$iterm getAvgXY] found px py
            $delay setLocation [expr {int($px)}] [expr {int($py)}]
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $feed
            $iterm connect $net
            [$delay findITerm Y] connect $net
            incr added
        }
        if {$added == 0} {
            break
        }
    }

    estimate_parasitics -placement
    foreach entry $pins {
        lassign $entry name pin
        set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
        puts [format "hang_blocks: %s/%s at %.1f ps, its registers near %.1f ps against the top's %.1f ps" \
            $name $pin $arrival [expr {$arrival + $insertion}] $mean]
    }
}
