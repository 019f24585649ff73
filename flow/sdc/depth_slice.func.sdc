# Depth slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM banks by 10% each way, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Hold the scan enable low, because functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, because functional mode uses the normal resets
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Quad input from the distributor
set_input_delay {*}$outside -max 545 [get_ports {quad_link_up quad_valid quad_data*}]
set_input_delay {*}$outside -min 0 [get_ports {quad_link_up quad_valid quad_data*}]
set_output_delay {*}$outside -max 545 [get_ports quad_credit]
set_output_delay {*}$outside -min 0 [get_ports quad_credit]

# Pass masks to the mask merge
set_output_delay {*}$outside -max 545 [get_ports {mask_link_up mask_valid mask_pass*}]
set_output_delay {*}$outside -min 0 [get_ports {mask_link_up mask_valid mask_pass*}]
set_input_delay {*}$outside -max 545 [get_ports mask_credit]
set_input_delay {*}$outside -min 0 [get_ports mask_credit]

# Configuration, pattern and commands
set_input_delay {*}$outside -max 545 [get_ports {slice_id* cfg_* pattern_valid pattern_word* pattern_data* cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id* cfg_* pattern_valid pattern_word* pattern_data* cmd_*}]
set_output_delay {*}$outside -max 545 [get_ports {pattern_loaded idle}]
set_output_delay {*}$outside -min 0 [get_ports {pattern_loaded idle}]

# L2 requests, evict chain and fill broadcast
set_output_delay {*}$outside -max 545 [get_ports {l2_req_* evict_valid evict_data*}]
set_output_delay {*}$outside -min 0 [get_ports {l2_req_* evict_valid evict_data*}]
set_input_delay {*}$outside -max 545 [get_ports {l2_grant evict_credit fill_*}]
set_input_delay {*}$outside -min 0 [get_ports {l2_grant evict_credit fill_*}]

# Pipelined core reset
set_input_delay {*}$outside -max 545 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max 545 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 545 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
