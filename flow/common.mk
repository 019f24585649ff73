# Settings shared by both levels

export PLATFORM = asap7
PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS = $(PROJECT)/build/flow/views

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Replace the behavioural clock gate by the kit's integrated clock gate
CLOCK_GATE = $(PROJECT)/flow/cells/clock_gate.v
COMMON_RTL = $(filter-out %/clock_gate.v,$(wildcard $(PROJECT)/rtl/common/*.v)) $(CLOCK_GATE)

# SRAM bank views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(VIEWS)/fakeregfile_128x64.lib

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYP_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 5

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl

# Placement, then setup repair against the placed wires
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Wire estimates: the platform's values, with clock nets on M5
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/scripts/layer_parasitics.tcl

# Clock tree of strong buffers. The SRAM banks come off the clock before the tree and hang on its leaves after it;
# then repair runs against the SDC with the tree's port budgets.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/scripts/post_cts.tcl

# Global routing. The grid script goes under a name of its own, because the flow clears PDN_TCL after floorplanning.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/pre_grt.tcl
export GRID_TCL = $(PDN_TCL)

# The SRAM banks' layout views are empty
export GDS_ALLOW_EMPTY = fake.*

# Final report: give the upper power layers the extraction rules' resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/layer_rc.tcl

# Band along the slice's pin edge where the slice keeps its signals off its top layer, M6, and the top routes there
# (flow/scripts/pre_grt.tcl in the slice, flow/scripts/top_grt.tcl in the top). On the top grid with thin M3 straps,
# 30 um left the top's global route 1,004 tracks of overflow against 1,948 at 20 um, 1,304 on the flow's grid, and
# the slice's own global route still converged (runs record 023).
SLICE_PARENT_BAND = 30
