# Revised floorplan ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set base_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(REVISION_FROM)]
read_db $base_dir/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
puts "revision: base $base_dir/6_final.odb"

# Time against the tree's port budgets
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
remove_fillers

# Note every cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the L2 pins
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match l2_* [$bterm getName]]} {
        lappend ports $bterm
    }
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc other_signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find each pin's chain of buffers, from the pin to the first gate, register or fork
proc find_chains {ports} {
    set chains [dict create]
    foreach bterm $ports {
        set net [$bterm getNet]
        set chain {}
        set nets [list $net]
        if {[$bterm getIoType] eq "INPUT"} {
            while {1} {
                set loads [loads_of $net]
                if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
                    set end [centre $loads]
                    break
                }
                set inst [[lindex $loads 0] getInst]
                lappend chain $inst
                set net [[other_signal_pin $inst OUTPUT] getNet]
                lappend nets $net
            }
        } else {
            while {1} {
                set driver [driver_of $net]
                set inst [$driver getInst]
                if {![is_buffer $inst] || [llength [loads_of $net]] > 1} {
                    set end [centre [list $driver]]
                    break
                }
                lappend chain $inst
                set net [[other_signal_pin $inst INPUT] getNet]
                lappend nets $net
            }
        }
        dict set chains [$bterm getName] [list $bterm $chain $nets $end]
    }
    return $chains
}

# Take out the chains' hold buffers, but keep the cell at the pin. They were sized for the short paths to the
# north edge, and the new paths are several hundred um longer, which gives them their hold delay (reported below).
set holds {}
dict for {name entry} [find_chains $ports] {
    foreach inst [lrange [lindex $entry 1] 1 end] {
        if {[string match hold* [$inst getName]]} {
            lappend holds [$inst getName]
        }
    }
}
if {[llength $holds]} {
    remove_buffers {*}$holds
}
puts "revision: [llength $holds] hold buffers taken out of the L2 chains"

# Move the L2 pins to the east edge
source $::env(REVISION_PINS)
puts "revision: [llength $ports] L2 pins placed on the east edge"
set chains [find_chains $ports]

# Lay each chain out along its new path: into the notch-south strip, west to the spine, along the spine to the
# level of the chain's end, then straight to it. Cells that land over a slice are legalized into the nearest row.
set east_column [expr {442.2 * $units}]
set spine [expr {226.1 * $units}]
set strip_low [expr {356.0 * $units}]
set strip_high [expr {394.6 * $units}]
set moved_cells 0
dict for {name entry} $chains {
    lassign $entry bterm chain nets end
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set strip_y [expr {min(max($pin_y, $strip_low), $strip_high)}]
    lassign $end end_x end_y
    set corners [list [list [$pin xMin] $pin_y] [list $east_column $pin_y] [list $east_column $strip_y] \
        [list $spine $strip_y] [list $spine $end_y] [list $end_x $end_y]]
    set length 0.0
    set segments {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend segments [list $from $to $step]
        set length [expr {$length + $step}]
    }
    set count [llength $chain]
    set index 0
    foreach inst $chain {
        set distance [expr {min(2.0 * $units + $length * $index / $count, $length)}]
        foreach segment $segments {
            lassign $segment from to step
            if {$distance <= $step || $segment eq [lindex $segments end]} {
                set fraction [expr {$step > 0 ? min($distance / $step, 1.0) : 0.0}]
                set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
                set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
                break
            }
            set distance [expr {$distance - $step}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved_cells
        incr index
    }
}
puts "revision: $moved_cells buffers of the L2 chains laid along their new paths"

# Leave repair only the L2 chains' nets and the cells on them. Every other net and cell stays as it is.
set free_nets [dict create]
dict for {name entry} $chains {
    foreach net [lindex $entry 2] {
        dict set free_nets [$net getName] 1
    }
}
set free_insts [dict create]
dict for {name entry} $chains {
    foreach inst [lindex $entry 1] {
        dict set free_insts [$inst getName] 1
    }
}
set ends [dict create]
foreach net [$block getNets] {
    if {[dict exists $free_nets [$net getName]]} {
        foreach iterm [$net getITerms] {
            dict set ends [[$iterm getInst] getName] 1
        }
    } else {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $ends [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repeat and size the long wires, estimated from the placement, with strong buffers only. These cross the long
# wires in fewer steps: in a trial with every buffer allowed, repair put 3,036 buffers on 249 of these nets, and
# with the strong ones 1,118 on 265.
estimate_parasitics -placement
set_dont_use {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* HB*}
repair_design -verbose
report_checks -path_delay max -through [get_ports l2_*] -format end -group_path_count 5
report_checks -path_delay min -through [get_ports l2_*] -format end -group_path_count 5

# Legalize only the new, moved and resized cells: every other cell is locked in place. A cell that repair resized
# where it stands must stay free too, or it keeps its overlap with its neighbours.
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $free_insts $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {150 150}
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Count what changed against the base
set added 0
set moved 0
set resized 0
set touched [dict create]
foreach bterm $ports {
    dict set touched [[$bterm getNet] getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        } else {
            set changed 0
        }
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
puts "revision: cells added $added, moved $moved, resized $resized, removed $removed"

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "revision: [dict size $touched] nets to route again, $rerouted of them had wires"

# Route every net globally again, with the base's settings (flow/scripts/pre_grt.tcl and top_grt.tcl). An
# incremental route of the changed nets alone had not ended after 46 minutes, nor with a bound of 3 overflow
# iterations after 40, because the L2 wires cross the spine beside the notch, which overflows in the base already.
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/revision_congestion.rpt \
    -congestion_iterations $::env(REVISION_GRT_ITERATIONS) -allow_congestion -verbose

# Route the changed nets around the kept wiring
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(REVISION_ROUTE_ITERATIONS) \
    -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Fill and join the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -through [get_ports l2_*] -format end -group_path_count 5
report_checks -path_delay min -through [get_ports l2_*] -format end -group_path_count 5
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {![design_is_routed]} {
    error "revision: unrouted nets remain"
}
