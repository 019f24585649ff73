# Wire parasitics for estimates before extraction

# The platform's per-layer and signal values
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5 (19 mohm/um) instead of the platform's 51 mohm/um, as the tree is routed on the upper layers
set_wire_rc -clock -layer M5
