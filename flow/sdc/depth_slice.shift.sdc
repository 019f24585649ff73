# Depth slice, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM banks by 10% each way, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold the scan enable high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, as the tester does for the whole shift
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports at the shift clock
set_input_delay {*}$outside -max 4000 [get_ports {quad_link_up quad_valid quad_data* mask_credit slice_id* cfg_* pattern_valid pattern_word* pattern_data* cmd_* l2_grant evict_credit fill_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {quad_link_up quad_valid quad_data* mask_credit slice_id* cfg_* pattern_valid pattern_word* pattern_data* cmd_* l2_grant evict_credit fill_* rst_n}]
set_output_delay {*}$outside -max 4000 [get_ports {quad_credit mask_link_up mask_valid mask_pass* pattern_loaded idle l2_req_* evict_valid evict_data*}]
set_output_delay {*}$outside -min 0 [get_ports {quad_credit mask_link_up mask_valid mask_pass* pattern_loaded idle l2_req_* evict_valid evict_data*}]
