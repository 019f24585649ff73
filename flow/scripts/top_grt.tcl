# Top global route with its congestion

# The stock stage stops on the congestion that its incremental steps find (GRT-0116), so the top is routed globally
# here with the congestion allowed, and its report kept for the regions check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Block M6 over each slice with a blockage of the top's own. The top reads the slice's abstract without its M6
# obstruction, because the global router closes the top routing layer over a block obstructed on the layer below it,
# and so left the top no M7 track over the slices; with the blockage here M7 stays open and M2 to M6 stay closed.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set master [[ord::get_db] findMaster depth_slice]
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
        error "top_grt: the slice abstract obstructs M6, which closes M7 over the slices; read depth_slice_parent.lef"
    }
}
set blocked 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr blocked
    }
}
puts "top_grt: M6 blocked over $blocked slices"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 3 -allow_congestion -verbose

# Report timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
