# Top global route with its congestion

# The stock stage stops on the congestion that its incremental steps find (GRT-0116), so the top is routed globally
# here with the congestion allowed, and its report kept for the regions check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Route on a copy of the slice's abstract without its obstruction on the layer below the slice's top layer, which
# becomes a blockage of the top's own over each slice
source [file join [file dirname [info script]] top_route_setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set slice_layer [$tech findLayer $::env(SLICE_TOP_LAYER)]
set below_layer [$tech findRoutingLayer [expr {[$slice_layer getRoutingLevel] - 1}]]
lassign [slices_on_route_abstract] slices master route_library
foreach inst $slices {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $below_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "top_grt: [llength $slices] slices routed on [$below_layer getName] as a blockage of the top's own, not as the abstract's obstruction"

# The blockage leaves open a band of SLICE_BAND um along each slice's pin edge, where the slice keeps its own wires
# off that layer, so that the top's wires can leave the spine on that layer and run along the slice on the layer
# above it.
set band [expr {[info exists ::env(SLICE_BAND)] ? round($::env(SLICE_BAND) * $units) : 0}]
# SLICE_BAND_ABOVE names layers above it that the top also keeps to the band over a slice, so that the router
# plans no track on them that only the blocked layer below could reach
set above_band {}
if {[info exists ::env(SLICE_BAND_ABOVE)]} {
    foreach name $::env(SLICE_BAND_ABOVE) {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] <= [$slice_layer getRoutingLevel]} {
            error "top_grt: SLICE_BAND_ABOVE names $name, not a routing layer above $::env(SLICE_TOP_LAYER)"
        }
        lappend above_band $layer
    }
}
foreach inst $slices {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    # The pins are on the master's east edge: R0 slices face east, MY slices west
    switch [$inst getOrient] {
        R0 { set x1 [expr {$x1 - $band}] }
        MY { set x0 [expr {$x0 + $band}] }
        default { error "top_grt: [$inst getName] is [$inst getOrient], expected R0 or MY" }
    }
    odb::dbObstruction_create $block $slice_layer $x0 [$box yMin] $x1 [$box yMax]
    foreach layer $above_band {
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
    }
}
puts "top_grt: $::env(SLICE_TOP_LAYER) [lmap layer $above_band {$layer getName}] blocked over [llength $slices] slices, a band of [expr {$band / double($units)}] um open at each pin edge"

moat_off_grid $slices

# Buffer in the nearest channel every net whose pins lie within one slice row on both sides of a slice. The router
# starts such a net straight through the slice, where it has no horizontal track, and its few overflow iterations
# do not widen the search as far as a channel; a buffer in the channel puts the channel inside the net's box.
set core [$block getCoreArea]
set boxes {}
foreach inst $slices {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$low <= $y0 || $high >= $y1 || $left > $x0 + $units || $right < $x1 - $units} {
            continue
        }
        # Find the channels below and above this slice in its column
        set below [$core yMin]
        set above ""
        foreach other $boxes {
            lassign $other ox0 oy0 - oy1
            if {$ox0 == $x0 && $oy1 <= $y0 && $oy1 > $below} {
                set below $oy1
            }
            if {$ox0 == $x0 && $oy0 >= $y1 && ($above eq "" || $oy0 < $above)} {
                set above $oy0
            }
        }
        if {$above eq ""} {
            set above [expr {$y1 + 2 * ($y0 - $below)}]
        }
        set south [expr {($below + $y0) / 2}]
        set north [expr {($y1 + $above) / 2}]
        set middle [expr {($low + $high) / 2}]
        set y [expr {$middle - $south <= $north - $middle ? $south : $north}]
        set location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {$y / double($units)}]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
            -buffer_name channel_buffer_$buffered -net_name channel_net_$buffered
        incr buffered
        break
    }
}
puts "top_grt: buffered $buffered nets in a channel"
detailed_placement
check_placement

pin_access
# TOP_GRT_ITERATIONS sets the router's overflow iterations (10 unless set), TOP_GRT_ARGS adds options of its own
set iterations [expr {[info exists ::env(TOP_GRT_ITERATIONS)] ? $::env(TOP_GRT_ITERATIONS) : 10}]
set extra [expr {[info exists ::env(TOP_GRT_ARGS)] ? $::env(TOP_GRT_ARGS) : ""}]
# With the repair, the first route's congestion report is kept apart and congestion.rpt is the final route's
set repair [expr {![info exists ::env(TOP_GRT_REPAIR)] || $::env(TOP_GRT_REPAIR)}]
set first_report [expr {$repair ? "congestion_before_repair.rpt" : "congestion.rpt"}]
puts "top_grt: global_route with $iterations overflow iterations $extra"
global_route -congestion_report_file $::env(REPORTS_DIR)/$first_report -congestion_iterations $iterations \
    -allow_congestion -verbose {*}$extra

# Repair slew, capacitance and setup on the global routes, as the stock stage does, with the congestion allowed.
# Without it the long wires of the spine kept the placement's buffering: the route of runs record 024 signed off with
# 1,222 slew misses, and t10's global routes estimate setup at -2,018.3 ps with 900 slew misses (runs record 031).
# The repair runs without the incremental router, which took minutes for each few hundred drivers in the top's
# congestion (runs record 029) and stopped on GRT-0183 in the timing ECO (runs record 031), and every net is then
# routed globally once more, with TOP_GRT_FINAL_ITERATIONS overflow iterations (TOP_GRT_ITERATIONS unless set).
# Setup repair holds the test inputs low, as functional mode does, and stops after TOP_GRT_SETUP_ITERATIONS moves
# (1,000 unless set). Hold is repaired after the tree; the global routes' hold misses come from a clock tap's detour,
# which buffers cannot make up (runs record 031). TOP_GRT_REPAIR=0 skips the repair, for trials that are judged on
# the global route alone.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {$repair} {
    puts "top_grt: before repair"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design_helper
    set limits {}
    if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
        set limits [list -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)]
    }
    set moves [expr {[info exists ::env(TOP_GRT_SETUP_ITERATIONS)] ? $::env(TOP_GRT_SETUP_ITERATIONS) : 1000}]
    # No gate cloning, as after the tree, so that no clone falls out of the hang's alignment (floorplan document,
    # section Clocking); TOP_GRT_GATE_CLONING=1 allows it, as trial t11 ran (runs record 033)
    if {![info exists ::env(TOP_GRT_GATE_CLONING)] || !$::env(TOP_GRT_GATE_CLONING)} {
        lappend limits -skip_gate_cloning
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -max_iterations $moves {*}$limits -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]
    detailed_placement
    check_placement
    puts "top_grt: after repair on the first global routes"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    pin_access
    # The router keeps the first route's congestion markers in the block and writes them again as the final route's
    # report when that route has no overflow (t22 of runs record 035), so they are dropped first, and a final route
    # that writes no report leaves an empty one
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete $::env(REPORTS_DIR)/congestion.rpt
    set final [expr {[info exists ::env(TOP_GRT_FINAL_ITERATIONS)] ? $::env(TOP_GRT_FINAL_ITERATIONS) : $iterations}]
    puts "top_grt: global_route again with $final overflow iterations $extra"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations $final \
        -allow_congestion -verbose {*}$extra
    if {![file exists $::env(REPORTS_DIR)/congestion.rpt]} {
        close [open $::env(REPORTS_DIR)/congestion.rpt w]
        puts "top_grt: the final route wrote no congestion report, so congestion.rpt is empty"
    }
} else {
    puts "top_grt: repair skipped (TOP_GRT_REPAIR=0)"
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

slices_on_real_abstract $slices $master $route_library

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
