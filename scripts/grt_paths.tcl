# Worst paths of the top on its global routes, wires estimated from the routes that the database keeps:
# setup and hold by endpoint at the slow and fast corners, and the worst setup and hold path in full.
#   make top-grt-paths VARIANT=...  (log: logs/.../VARIANT/grt_paths.log)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
    error "grt_paths: 5_1_grt.odb of $::env(FLOW_VARIANT) has no global route"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Functional mode: the test inputs held low
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "grt_paths: functional mode, scan_en and test_mode at 0"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout input_pin net} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout input_pin net} -digits 1
