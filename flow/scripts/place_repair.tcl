# Setup repair after placement

# Repair setup against the placed wires, then legalize again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Report the placed timing at each corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Connect the supplies of the cells that placement added
global_connect
