# Timing ECO on a routed level

# Usage: make slice-eco or top-eco. Reads 5_route.odb of ECO_FROM's results and writes 5_route.odb and .sdc of this
# variant, whose earlier results are copies, so that the finish stage then runs on the repaired database.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
read_db $source_dir/5_route.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

# Time against the tree's port budgets, with extracted wires
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each cell's master, place and nets, to find what the repair changes
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair slew and capacitance, then setup and hold, on wires estimated from the guides. Repair on the extracted
# wires stopped on a segmentation fault after its first resizing moves. The top repairs without the incremental
# router, which stopped there on GRT-0183 and, in the top's congestion, took minutes for each few hundred drivers;
# its changed nets are routed globally once the repair is done.
set_dont_use $::env(DONT_USE_CELLS)
set top_route [expr {[info exists ::env(ECO_TOP_ROUTE)] && $::env(ECO_TOP_ROUTE)}]
if {$top_route} {
    source [file join [file dirname [info script]] top_route_setup.tcl]
} else {
    global_route -start_incremental
}
estimate_parasitics -global_routing
repair_design -verbose

# Keep the buffers in place, because removing one merges two nets, which the incremental router could not follow
# (GRT-0013 after 1,700 moves on the slice)
set limits {}
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
    set limits [list -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)]
}
# ECO_SETUP_ITERATIONS bounds the setup repair, which went on at about 60 moves a minute on the top's routes
set bound {}
if {[info exists ::env(ECO_SETUP_ITERATIONS)]} {
    set bound [list -max_iterations $::env(ECO_SETUP_ITERATIONS)]
}
# Repair setup with the test inputs held low, as in functional mode. Shift paths run at the shift clock's 10 ns,
# and the worst flow endpoint of the top's routes was a scan input of a slice.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal {*}$limits {*}$bound -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$limits -verbose
source [file join [file dirname [info script]] repair_hold.tcl]
repair_hold_again {*}$limits
puts "eco: after repair on the guides"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
detailed_placement

# Take the wires off every signal net whose cells were added, removed, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach net $nets {
            dict set touched $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 2] {
                dict set touched $net 1
            }
        }
    }
    dict unset before $name
}
dict for {name entry} $before {
    foreach net [lindex $entry 2] {
        dict set touched $net 1
    }
}
proc destroy_signal_wires {nets} {
    set count 0
    foreach net $nets {
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
# Route the nets of the detailed route's last violations again as well (ECO_REROUTE_NETS)
if {[info exists ::env(ECO_REROUTE_NETS)]} {
    foreach name $::env(ECO_REROUTE_NETS) {
        set found {}
        foreach net [$block getNets] {
            if {[string map {\\ {}} [$net getName]] eq [string map {\\ {}} $name]} {
                set found [$net getName]
            }
        }
        if {$found eq ""} {
            error "eco: no net $name to route again"
        }
        dict set touched $found 1
    }
}
set rerouted [destroy_signal_wires [lmap name [dict keys $touched] {$block findNet $name}]]
puts "eco: $rerouted nets to route again"

# Accept the guides' congestion, because the detailed router finds room around it; the slice's first ECO stopped
# here on GRT-0116 with 4,057 nets to route. The top routes every net globally again with its own setup
# (flow/scripts/top_grt.tcl), and its detailed route keeps the wires of the nets that the repair left alone.
if {$top_route} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    lassign [slices_on_route_abstract] slices master route_library
    moat_off_grid $slices
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
        -congestion_iterations $::env(ECO_GRT_ITERATIONS) -allow_congestion -verbose
    slices_on_real_abstract $slices $master $route_library
} else {
    global_route -end_incremental -allow_congestion
}

# Take the wires off every other signal net as well and route the whole level on its guides. With the other wires
# kept, the slice's detailed route broke untouched nets (checkConnectivity on dirty_slot and quad_data) and crashed.
if {![info exists ::env(ECO_KEEP_WIRES)] || !$::env(ECO_KEEP_WIRES)} {
    incr rerouted [destroy_signal_wires [$block getNets]]
    puts "eco: $rerouted nets in all to route again"
}

# Route what changed, then fill and join the supplies again
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
