# Depth unit, flow constraints

source $::env(FUNC_SDC)

# Free the test inputs, so that repair sees the shift paths as well
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
