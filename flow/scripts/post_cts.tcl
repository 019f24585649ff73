# After the clock tree: hang the SRAM banks on the tree, then repair against the built tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Nets of the tree below a clock net that drive something other than a tree buffer or a dummy load:
# clock gates, delay chains or flops
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} {
                continue
            }
            # The tree's own buffers, and those that repair_clock_nets puts on a long root wire (wire*)
            if {[string match clkbuf* [$inst getName]] || [string match wire* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf && $current ne $net} {
            set driver [$current getFirstOutput]
            if {$driver ne "NULL"} {
                lappend leaves [list [$driver getInst] $current]
            }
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
puts "post_cts: hung $hung SRAM clock pins on the tree"
if {[info exists ::env(SLICE_CLOCK_TCL)]} { source $::env(SLICE_CLOCK_TCL) }

# Delay the trunk's taps so that the top's registers arrive with the slices' registers
if {[info exists ::clock_trunk]} {
    set_propagated_clock [all_clocks]
    clock_trunk_hang $::env(SLICE_INSERTION)
}

# Buffer the clock gates' enable nets, which the gate clones lengthened after placement's design repair: unbuffered,
# one reached 44 gates with a slew of 1.65 ns and missed setup by 210 ps (trial clk6). CLONE_ENABLE_REPAIR=0 leaves
# them to the global route stage's repair, which starts from the saved database: in the slice, with the fill beat
# gate split, this repair met a pin that was no longer in the design and crashed, with the timing graph built again
# or not (variants s12 to s16, runs record 029).
if {[info exists ::env(CLONE_GATE_FANOUT)] && (![info exists ::env(CLONE_ENABLE_REPAIR)] || $::env(CLONE_ENABLE_REPAIR))} {
    estimate_parasitics -placement
    repair_design_helper
}

# Count port budgets from the built tree, then repair against them
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Let hold repair insert more buffers where a level asks for it: the top's input ports and scan paths need thousands
set limits {}
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
    set limits [list -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)]
}
repair_timing_helper {*}$limits
source [file join [file dirname [info script]] repair_hold.tcl]
repair_hold_again {*}$limits
detailed_placement
