# Slice global route with its congestion

# The stock stage stops where its incremental routes find congestion (GRT-0116). With the evict output register and
# the registered settings beside the pins, 36 tracks still overflowed after 30 iterations (runs record 025), so the
# slice is routed globally here with the congestion kept for the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair slew, capacitance, setup and hold on the global routes, with the congestion allowed in the incremental
# routes. Without it the slice of runs record 025 went to detailed routing at -161.5 ps of setup and -26.6 ps of hold.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement

# Repair again on the routes that the incremental routes left. In variant s5 the repair ended at -80.4 ps of setup,
# and the incremental route after it, with its congestion allowed, detoured the new and resized nets: the stage then
# read -186.5 ps, and the sign-off -208.4 ps, worst through one buffer driving the slope broadcast of lanes 4 to 7
# over 295 um of wire with 0.65 ns of slew at its far pins (runs record 026). Each further pass repairs slew,
# capacitance, setup and hold on the routes as they now stand, with the config's slew margin kept for the detailed
# route's own detours.
set passes [expr {[info exists ::env(SLICE_GRT_REPAIR_PASSES)] ? $::env(SLICE_GRT_REPAIR_PASSES) : 1}]
if {[info exists ::env(SLICE_GRT_TNS_END_PERCENT)]} {
    set ::env(TNS_END_PERCENT) $::env(SLICE_GRT_TNS_END_PERCENT)
}
for {set pass 1} {$pass < $passes} {incr pass} {
    estimate_parasitics -global_routing
    puts "slice_grt: repair pass [expr {$pass + 1}] of $passes"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    repair_design -verbose -slew_margin $::env(SLICE_GRT_SLEW_MARGIN) -cap_margin $::env(SLICE_GRT_CAP_MARGIN)
    estimate_parasitics -global_routing
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_pass$pass.rpt
    check_placement
}

# Repair hold again on its own while it gains (flow/scripts/repair_hold.tcl)
source [file join [file dirname [info script]] repair_hold.tcl]
estimate_parasitics -global_routing
repair_hold_again
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
check_placement

# Lift the registers that no gate clocks to the registers' mean again, now on the global routes. The tree stage
# lifts them on wires estimated from placement, where the registers' mean read 401 ps at SS in variant s6; routed,
# it read 442.7 ps, and the reset register beside the rst_n pin was clocked 47.3 ps before it, over the port
# registers' 45.45 ps. Timed on a fresh global route of s6 it read 26.8 ps early (runs record 027). The lift comes
# after the repairs, because repair_design stopped on EST-0104 once the stages had been added (variant s7).
if {[info exists ::env(SLICE_GRT_LIFT)] && $::env(SLICE_GRT_LIFT)} {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
    source [file join [file dirname [info script]] slice_clock_procs.tcl]
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set lift_target [average [dict values [register_arrivals]]]
    puts [format "slice_grt: registers' mean late arrival %.1f ps at SS on the global routes" $lift_target]
    lift_ungated [ord::get_db_block] $lift_target 10.0 global_routing clock_lift_grt
}

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
