# After the clock tree: hang the SRAM banks on the register tree, then repair against the built tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Leaf nets of the tree below a clock net: nets of tree or delay buffers that clock flops directly
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set flops 0
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                set flops 1
            }
        }
        if {$flops && $current ne $net} {
            lappend leaves [list [[$current getFirstOutput] getInst] $current]
        }
    }
    return $leaves
}

set hung 0
if {[info exists ::sram_clock_pins]} {
    foreach entry $::sram_clock_pins {
        lassign $entry name pin source
        set inst [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set leaves [leaf_nets [$block findNet $source]]
        if {[llength $leaves] == 0} {
            error "post_cts: no leaf net of the tree below $source for $name/$pin"
        }
        lassign [$iterm getAvgXY] found px py
        set best {}
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf buffer net
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $px) + abs($by - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        $iterm connect $best
        incr hung
        puts [format "post_cts: %s/%s on leaf net %s, %.1f um from its buffer" $name $pin [$best getName] \
            [expr {$best_distance / double($units)}]]
    }
}
puts "post_cts: hung $hung SRAM clock pins on the register tree"

# Count port budgets from the built tree, then repair against them
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
