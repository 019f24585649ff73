# Depth unit, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the scan enable low, because functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, because functional mode uses the normal resets
set_case_analysis 0 [get_ports test_mode]

# Hold the always-zero request address bits of every slice, because a slice request starts at beat 0 or 1 and the slice ties bits 5 to 1 to 0, so its views give them no arc
set_case_analysis 0 [get_pins {slice_*/l2_req_addr[1] slice_*/l2_req_addr[2] slice_*/l2_req_addr[3] slice_*/l2_req_addr[4] slice_*/l2_req_addr[5]}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Raster input, held to the tighter budget of the planned revision
set_input_delay {*}$core -max 473 [get_ports {rast_valid* rast_quad* rast_plane_valid rast_plane_index* rast_plane_data*}]
set_input_delay {*}$core -min 0 [get_ports {rast_valid* rast_quad* rast_plane_valid rast_plane_index* rast_plane_data*}]
set_output_delay {*}$core -max 473 [get_ports {rast_ready* rast_plane_ready}]
set_output_delay {*}$core -min 0 [get_ports {rast_ready* rast_plane_ready}]

# Pass masks to the color ROP, held to the tighter budget of the planned revision
set_output_delay {*}$core -max 436 [get_ports {rop_valid* rop_mask*}]
set_output_delay {*}$core -min 0 [get_ports {rop_valid* rop_mask*}]
set_input_delay {*}$core -max 436 [get_ports rop_ready*]
set_input_delay {*}$core -min 0 [get_ports rop_ready*]

# L2 fill and evict port
set_output_delay {*}$core -max 455 [get_ports {l2_link_up l2_req_valid l2_req_write l2_req_addr* l2_req_len* l2_req_id* l2_req_data*}]
set_output_delay {*}$core -min 0 [get_ports {l2_link_up l2_req_valid l2_req_write l2_req_addr* l2_req_len* l2_req_id* l2_req_data*}]
set_input_delay {*}$core -max 455 [get_ports {l2_req_credit l2_fill_*}]
set_input_delay {*}$core -min 0 [get_ports {l2_req_credit l2_fill_*}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains of the slices and the top core, 0 to 37
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
# The chains carry no data in this mode, but the slices' timing views time their scan pins at the core clock.
# Give the core chains a nominal 100 ps here, because a chain may end far from the south edge; shift mode holds them to 4 ns.
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan chain of the ring node, 38
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[38]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[38]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[38]}]

# Bound the ring handshake crossings by one core period, because their synchronizers need no more and a blanket cut would hide a missing one
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Skip hold on the crossings, because the synchronizers sample them at an unrelated edge
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound the asynchronous reset assertion by one core period, because reset_sync releases it synchronously
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Skip hold on the asynchronous resets, because no clock launches them
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
