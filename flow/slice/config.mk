# Depth slice partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = depth_slice
export DESIGN_NICKNAME = depth_slice

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/slice/*.v)) $(COMMON_RTL)
export SDC_FILE = $(PROJECT)/flow/sdc/depth_slice.flow.sdc
export FUNC_SDC = $(PROJECT)/flow/sdc/depth_slice.func.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM banks
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
SLOW_MACRO_LIBS = $(SRAM_LIB)
FAST_MACRO_LIBS = $(SRAM_LIB)
TYP_MACRO_LIBS = $(SRAM_LIB)

# Floorplan: 54% of the core, SRAM rows on the north and south edges
export DIE_AREA = 0 0 204.12 107.46
export CORE_AREA = 1.08 1.08 203.04 106.38
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/slice_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT)/flow/scripts/slice_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/slice_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# M6 is left to the top over a band along the pin edge, between the supply straps, 0.1 um clear of each. With a 20 um
# band the slice's global route converged after 13 overflow iterations, with 30 um after 22 (runs record 023); with
# 40 um it did not converge in five rounds of 30 (runs record 020).
export PARENT_BAND = $(SLICE_PARENT_BAND)
export PARENT_BAND_MARGIN = 0.1

# Placement
export PLACE_DENSITY = 0.60

# Clock tree. Each clock gate drives the registers of one bank column, every tree buffer stands beside its sinks,
# the gates' registers are balanced to their common mean, and each SRAM bank hangs on a branch of its own sized to
# that mean (flow/scripts/slice_clock_gates.tcl before the tree, slice_clock.tcl after it).
export SLICE_CLOCK_GATES_TCL = $(PROJECT)/flow/scripts/slice_clock_gates.tcl
export SLICE_CLOCK_TCL = $(PROJECT)/flow/scripts/slice_clock.tcl

# A gate whose enable comes from an input port is split into ICGx4 clones of at most 16 registers within 30 um, each
# clocking its registers without a tree below it (flow/scripts/clone_gates.tcl). Hung high on the tree by the depth
# of the tree below it, the fill beat gate missed setup by 92.6 ps at the tree stage; split, it missed by 51.2 ps
# and the registers spread over 55.1 ps instead of 104.1 ps at SS (variants s4 and s5, runs record 026).
export CLONE_GATE_FANOUT = 16
export CLONE_GATE_SPAN = 30
export CLONE_GATE_MASTER = ICGx4_ASAP7_75t_R
export CLONE_GATE_PORT_FED = 1
# A gate whose registers spread over more than 175 um (width plus height) is split too: the fill beat gate, whose 256
# registers span 186.5 um, hung high on a wide tree once its enable came from a register, and the gates' register
# means spread from -38.3 to +50.9 ps at SS about the registers' mean, against -18.1 to +27.5 ps split. At 150 um
# s5_gate and s6_gate (28 and 26 registers over 163 and 166 um) split as well, into 12 and 13 clones, and the means
# spread to +41.3 ps (variants s8, s11 and s12, runs records 028 and 029).
export CLONE_GATE_SPREAD = 175
# The clones' enable nets are buffered by the global route stage's repair, not by the tree stage's: with the beat gate
# split, the tree stage's repair_design crashed on a pin no longer in the design (variants s12 to s16, runs record 029)
export CLONE_ENABLE_REPAIR = 0

# Detailed routing, stopped after 30 iterations so that a route that does not converge still ends with its
# violations listed (the route of runs record 025 held 6 violations from its 21st iteration on)
export DETAILED_ROUTE_END_ITERATION = 30

# Scan chains of the slice
export SCAN_CORE_CHAINS = 0 1 2 3

# Global routing. M2 carried 54% of its capacity at a flat 20% adjustment and the detailed router's first
# iteration left 34,442 violations, most of them on M2 (runs record 010): move demand from M2 to M4 and M6.
# With the evict output register and the registered settings beside the pins, 80 to 90 tracks of horizontal
# overflow stayed just west of the band's inner edge, where the slice's wires leave M6 for M4 (runs record 025):
# M4, at 43% of its capacity, takes 10%.
export GRT_LAYER_ADJUSTMENTS = M2 0.35 M4 0.10 M5 0.10
# With that, 60 to 90 tracks still overflowed there after 30 iterations, and the router then took the clock nets'
# non-default rules off one net at a time, with 30 more iterations each. The global route (flow/scripts/slice_grt.tcl)
# therefore keeps its congestion for the detailed router, with the clock rules off as at the top; the stock stage's
# repair at global route is left out, because its incremental routes stop on the congestion (runs record 025).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export CLOCK_NDR_OFF = 1
# After the incremental routes the global route repairs again (flow/scripts/slice_grt.tcl): in variant s5 they took
# setup from -80.4 to -186.5 ps. The further pass keeps 20% of slew and 10% of capacitance in hand for the detailed
# route's detours (175 pins over slew at the sign-off of s5) and works on 30% of the failing endpoints instead of 5%
# (runs record 027).
export SLICE_GRT_REPAIR_PASSES = 2
export SLICE_GRT_SLEW_MARGIN = 20
export SLICE_GRT_CAP_MARGIN = 10
export SLICE_GRT_TNS_END_PERCENT = 30
# The registers that no gate clocks (the reset register beside rst_n) are lifted to the registers' mean again on the
# global routes, since the tree stage's placement estimate of the mean was 42 ps short of the routed one in variant s6
# (flow/scripts/slice_grt.tcl, runs record 028).
export SLICE_GRT_LIFT = 1
