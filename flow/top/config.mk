# Depth unit block

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = depth_unit
export DESIGN_NICKNAME = depth_unit

# Sources and constraints; the slice is a hardened block here
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/top/*.v)) $(COMMON_RTL)
export SDC_FILE = $(PROJECT)/flow/sdc/depth_unit.flow.sdc
export FUNC_SDC = $(PROJECT)/flow/sdc/depth_unit.func.sdc
export FLOW_SDC = $(SDC_FILE)

# Slice views, one corner a file. The abstract is the top's copy without the obstruction on the slice's top signal
# layer, which flow/scripts/top_grt.tcl puts back as a blockage of the top's own, so that the global router keeps M7
# open over the slices. A slice that routed its signals on M2 to M5 only, to leave M6 to the top, overflowed by
# 35,546 tracks at its own global route (runs record 018).
export SLICE_TOP_LAYER = M6
# The slice leaves M6 to the top over a band along its pin edge, which the blockage leaves open
export SLICE_BAND = $(SLICE_PARENT_BAND)
SLICE_VARIANT ?= $(FLOW_VARIANT)
SLICE_VIEWS = $(PROJECT)/build/flow/slice/results/asap7/depth_slice/$(SLICE_VARIANT)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/depth_slice_parent.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/depth_slice_slow.lib
SLOW_MACRO_LIBS = $(SLICE_VIEWS)/depth_slice_slow.lib
FAST_MACRO_LIBS = $(SLICE_VIEWS)/depth_slice_fast.lib
TYP_MACRO_LIBS = $(SLICE_VIEWS)/depth_slice_typ.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/6_final.gds

# Clock trunk (flow/scripts/clock_trunk.tcl): from the clk pin to every slice pin and to the top's register clusters,
# in equal buffers and equal steps of at most 130 um. After the tree each tap is delayed in stages of about 20 ps
# until its registers arrive at the slices' registers: the slice pins' arrival plus the slices' mean insertion at
# the slow corner, 408.4 ps by scripts/slice_insertion.tcl on the routed slice of runs record 029 (variant s17) with
# its extracted wires; s8 of runs record 028 gave 430.0 ps, s6 404.0 ps and s5 393.5 ps, and on a top padded to s5's
# figure the slices' registers arrived 8.1 to 11.0 ps after the top's at SS (runs record 027).
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SEGMENT = 130
export CLOCK_TRUNK_STAGE = 20
export SLICE_INSERTION = 408
# Each tap's sinks spread over at most 120 um (width plus height), so that its leaf tree stays shallow, and the
# chains to the taps step at most 60 um, so that their wire, which does not scale with the corner, stays small
export CLOCK_TAP_SPAN = 120
export CLOCK_TAP_STEP = 60

# Clock gates with more than 16 clock sinks, or with sinks spread over more than 30 um, are split into clones at the
# centres of groups of their sinks before the tree (flow/scripts/clone_gates.tcl), and every gate becomes an ICGx4,
# which clocks its group without a tree of its own. The gated nets of trial clk2, each with a tree, trailed their
# gates by 21 to 185 ps and spread the top's registers over 235 ps.
export CLONE_GATE_FANOUT = 16
export CLONE_GATE_SPAN = 30
export CLONE_GATE_MASTER = ICGx4_ASAP7_75t_R

# Hold repair after the tree needed 8,500 buffers at the top, past the default limit of 20% of the instances
export REPAIR_BUFFER_PERCENT = 60

# Floorplan: an L outline, the notch cut out of the die itself
export TOP_OUTLINE = 0 0 448.2 0 448.2 396.36 232.146 396.36 232.146 677.43 0 677.43
export DIE_AREA = $(TOP_OUTLINE)
# Keep the core 1.08 um inside the die, so that no rail or strap of the grid reaches the die edge and becomes a pin
export CORE_AREA = 1.08 1.08 447.12 1.08 447.12 395.28 231.066 395.28 231.066 676.35 1.08 676.35
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT)/flow/scripts/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/top_pins.tcl

# Routing layers: signals up to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. The routability mode is off, because its congestion estimate over the slices kept reverting the top's placement (runs record 005).
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# Raster and pass-mask port registers held beside their pins through global placement, and the L2 port registers
# below their pins in the north strip. Held near the notch's inner corner instead (TOP_L2_REGISTERS = corner), they
# drew the L2 arbiter's logic into the W3/W4 row channel, and the first global route overflowed by 4,293 tracks
# (t14) against 566 (t19, runs record 035); left to the placer (free), 746.
export TOP_L2_REGISTERS = north
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/top_port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/top_port_registers.tcl

# Global routing. With the slices' M6 bands open, what overflows is M6 at the band's spine side, where every top wire
# that leaves the spine enters the band: M6 there carries only straight wires between the slices' straps, so its
# adjustment is 5%, and M5 and M7, the spine's vertical layers above the cells' pins, get 10%. With 20 um bands the
# overflow was 2,628 tracks, against 37,654 without bands (runs record 020); with the grids of runs record 023 it was
# 1,948 at 20 um and 1,004 at 30 um (thin M3 straps), and 1,304 at 30 um (the flow's grid).
export GRT_LAYER_ADJUSTMENTS = M5 0.10 M6 0.05 M7 0.10
export CLOCK_NDR_OFF = 1
# The router keeps M7 off its grid over 20 um past each band's inner edge (flow/scripts/top_grt.tcl). Wires that
# climbed to M7 just past the band crossed the edge on the blocked M6: on the tree with held port registers that
# was 1,627 of 1,941 tracks of overflow, and 496 of 1,205 with the strip taken off.
export SLICE_BAND_MOAT = 20
# The stage's final global route, after its repair, runs 25 overflow iterations: with the L2 port registers in the
# north strip it then ends without overflow (t22, 35 minutes), against 677 tracks after 10 (t19, runs record 035)
export TOP_GRT_FINAL_ITERATIONS = 25

# Detailed routing, stopped after 30 iterations so that a route that does not converge still ends with its
# violations listed
export DETAILED_ROUTE_END_ITERATION = 30

# Scan chains of the top: six core chains and the ring chain
export SCAN_CORE_CHAINS = 32 33 34 35 36 37
export SCAN_RING_CHAIN = 38
export SCAN_RING_INSTANCES = ring[./]*

# Final report: the upper layers' resistance, and the notch's reserved obstructions kept
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/top_final_report.tcl
