# Port registers beside their pins
# The raster and pass-mask paths meet the revised budgets only with their registers at the pins. Left to the placer,
# the pass-mask registers spread along the spine between the slices and the notch (runs record 024), and the L2 port
# registers went to the north edge, from where the revised floorplan's east-edge pins are out of reach (runs record
# 025). The registers are held through global placement and then left to the detailed placer to legalize.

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

# Hold each chain on the sites inward from its pin
proc port_registers_hold {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign $::env(TOP_OUTLINE) - - - - - notch_y notch_x
    set notch_x [expr {round($notch_x * $units)}]
    set notch_y [expr {round($notch_y * $units)}]
    set gap [expr {round(1.0 * $units)}]
    set ::port_register_insts {}
    set ports 0
    set missed {}
    set l2_slot 0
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

        # Hold the L2 port registers at the notch's inner corner, which both revisions' pins reach, in rows of 40 on
        # the notch-south strip below the pass-mask registers; their pin buffers stay free
        if {[string match l2_* $name]} {
            set register [lindex $chain end]
            set x [expr {$notch_x + $gap + ($l2_slot % 40) * 30 * $site_width}]
            set y [expr {$notch_y - 5 * $gap - ($l2_slot / 40) * 4 * $row_height}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend ::port_register_insts $register
            incr l2_slot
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
    puts "top_port_registers: held [llength $::port_register_insts] cells on the paths of $ports ports beside their pins"
    puts "top_port_registers: held $l2_slot L2 port registers at the notch's inner corner"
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
    port_registers_hold
}
