# Depth unit build

FLOW_HOME ?= /opt/orfs/flow
PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build/flow
VARIANT ?= base
NUM_CORES := 8

# Keep DFFHQx4 out so that every flop has a scan twin. The platform overwrites this list unless it is given here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT=$(PROJECT) NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS="$(DONT_USE)" $(if $(LANES),VERILOG_TOP_PARAMS="EVAL_LANES $(LANES)")
SLICE = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/slice/config.mk WORK_HOME=$(BUILD)/slice
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/top/config.mk WORK_HOME=$(BUILD)/top
SLICE_RESULTS = $(BUILD)/slice/results/asap7/depth_slice/$(VARIANT)
TOP_RESULTS = $(BUILD)/top/results/asap7/depth_unit/$(VARIANT)

.PHONY: synth floorplan place views model check-floorplan early early-slice early-top image \
	slice-synth slice-floorplan slice-place slice-check slice-abstract \
	top-synth top-floorplan top-place top-check

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place

# SRAM view without power groups
views: $(BUILD)/views/fakeregfile_128x64.lib

# The view keeps its date when its content is unchanged, since the flow redoes synthesis when it is newer
$(BUILD)/views/fakeregfile_128x64.lib: flow/views/sram_liberty.tcl
	tclsh flow/views/sram_liberty.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Slice partition
slice-synth: views
	$(SLICE) synth

slice-floorplan: slice-synth
	$(SLICE) floorplan

slice-place: slice-floorplan
	$(SLICE) place
	$(MAKE) slice-check

slice-check:
	$(SLICE) run RUN_SCRIPT=$(PROJECT)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_SDC_FILES="$(PROJECT)/flow/sdc/depth_slice.shift.sdc $(PROJECT)/flow/sdc/depth_slice.func.sdc"
	$(SLICE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Slice clock tree, global route, detailed route and final views (GDS, report)
.PHONY: slice-cts slice-grt slice-route slice-final top-cts top-grt top-route top-final
slice-cts: views
	$(SLICE) cts

slice-grt: slice-cts
	$(MAKE) $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE) run RUN_SCRIPT=$(PROJECT)/flow/scripts/slice_grt.tcl RUN_LOG_NAME_STEM=5_1_grt

slice-route: slice-grt
	$(SLICE) route

# The GDS merge reads the results folder's LEFs, where views written earlier define the slice a second time: they go,
# and make slice-abstract writes them again
slice-final: slice-route
	rm -f $(SLICE_RESULTS)/depth_slice.lef $(SLICE_RESULTS)/depth_slice_parent.lef
	$(SLICE) finish

# Timing ECO on a routed level, into variant ECO_VARIANT (copies of the earlier results), then its finish stage
ECO_VARIANT ?= eco
.PHONY: slice-eco top-eco

slice-eco:
	mkdir -p $(BUILD)/slice/results/asap7/depth_slice/$(ECO_VARIANT)
	cp -a $(SLICE_RESULTS)/. $(BUILD)/slice/results/asap7/depth_slice/$(ECO_VARIANT)/
	rm -f $(BUILD)/slice/results/asap7/depth_slice/$(ECO_VARIANT)/6_* $(BUILD)/slice/results/asap7/depth_slice/$(ECO_VARIANT)/depth_slice*
	$(SLICE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_FROM=$(VARIANT)
	$(SLICE) FLOW_VARIANT=$(ECO_VARIANT) finish

# The top's ECO routes every net globally again, with few overflow iterations, and keeps the untouched nets' wires
TOP_ECO_GRT_ITERATIONS ?= 5
TOP_ECO_SETUP_ITERATIONS ?= 1000
top-eco:
	mkdir -p $(BUILD)/top/results/asap7/depth_unit/$(ECO_VARIANT)
	cp -a $(TOP_RESULTS)/. $(BUILD)/top/results/asap7/depth_unit/$(ECO_VARIANT)/
	rm -f $(BUILD)/top/results/asap7/depth_unit/$(ECO_VARIANT)/6_* $(BUILD)/top/results/asap7/depth_unit/$(ECO_VARIANT)/depth_unit*
	$(TOP) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_FROM=$(VARIANT) \
		ECO_TOP_ROUTE=1 ECO_KEEP_WIRES=1 ECO_GRT_ITERATIONS=$(TOP_ECO_GRT_ITERATIONS) ECO_SETUP_ITERATIONS=$(TOP_ECO_SETUP_ITERATIONS)
	$(TOP) FLOW_VARIANT=$(ECO_VARIANT) finish

# Slice clock tree at the tree stage: register spread, port registers, SRAM clock pins and clock slew at each corner
.PHONY: slice-clock-report
slice-clock-report:
	for corner in SS TT FF; do SLICE_CLOCK_CORNER=$$corner SLICE_CLOCK_DB=$(SLICE_RESULTS)/4_cts.odb \
		openroad -no_init -exit -threads 1 flow/scripts/slice_clock_report.tcl || exit 1; done

# Slice views for the top, one corner a session, from placement (CI) or from the routed slice (ABSTRACT_STAGE=6_final)
ABSTRACT_STAGE ?= 3_place
VIEWS_RUN = run RUN_SCRIPT=$(PROJECT)/flow/scripts/views.tcl VIEW_STAGE=$(ABSTRACT_STAGE)

slice-abstract:
	$(SLICE) $(VIEWS_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(SLICE) $(VIEWS_RUN) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(SLICE) $(VIEWS_RUN) CORNERS=typ RUN_LOG_NAME_STEM=views_typ

# Top clock tree, global route, detailed route and final views, on the slice views of ABSTRACT_STAGE
top-cts: views
	$(TOP) cts

top-grt: top-cts
	$(MAKE) $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP) run RUN_SCRIPT=$(PROJECT)/flow/scripts/top_grt.tcl RUN_LOG_NAME_STEM=5_1_grt

top-route: top-grt
	$(TOP) route

top-final: top-route
	$(TOP) finish

# Hand-off views of both levels and the revision: GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF
# per corner and SDC by mode. The kit has one set of extraction rules, so each corner's SPEF holds the same parasitics.
HANDOFF = $(PROJECT)/build/handoff
HANDOFF_VIEWS = run RUN_SCRIPT=$(PROJECT)/flow/scripts/views.tcl VIEW_STAGE=6_final

.PHONY: handoff handoff-slice handoff-top
handoff: handoff-slice handoff-top handoff-revision

handoff-slice:
	$(SLICE) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF)/depth_slice CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(SLICE) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF)/depth_slice CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(SLICE) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF)/depth_slice CORNERS=typ RUN_LOG_NAME_STEM=handoff_typ
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/depth_slice/depth_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/depth_slice/depth_slice.v
	for corner in slow typ fast; do cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/depth_slice/depth_slice_$$corner.spef || exit 1; done
	cp flow/sdc/depth_slice.func.sdc flow/sdc/depth_slice.shift.sdc $(HANDOFF)/depth_slice/

handoff-top:
	$(TOP) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF)/depth_unit CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(TOP) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF)/depth_unit CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(TOP) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF)/depth_unit CORNERS=typ RUN_LOG_NAME_STEM=handoff_typ
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/depth_unit/depth_unit.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/depth_unit/depth_unit.v
	for corner in slow typ fast; do cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/depth_unit/depth_unit_$$corner.spef || exit 1; done
	cp flow/sdc/depth_unit.func.sdc flow/sdc/depth_unit.shift.sdc $(HANDOFF)/depth_unit/

# Block top
top-synth: views
	$(TOP) synth

top-floorplan: top-synth
	$(TOP) floorplan

top-place: top-floorplan
	$(TOP) place
	$(MAKE) top-check

top-check:
	$(TOP) run RUN_SCRIPT=$(PROJECT)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_SDC_FILES="$(PROJECT)/flow/sdc/depth_unit.shift.sdc $(PROJECT)/flow/sdc/depth_unit.func.sdc"
	$(TOP) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Floorplan and scan targets of the placed levels
check-floorplan:
	$(SLICE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(TOP) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Constraints and taps before routing
early: early-slice early-top

early-slice:
	signoff run signoff/depth_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff_early_slice -j $(NUM_CORES)

early-top:
	signoff run signoff/depth_unit.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top -j $(NUM_CORES)

# Feed points of the top's M9 straps for the sign-off's drop analysis, from a routed top
.PHONY: feed-points
feed-points:
	FEED_DB=$(TOP_RESULTS)/6_final.odb FEED_OUT=signoff/depth_unit.feed.toml openroad -no_init -exit scripts/feed_points.tcl

# Layout picture of a database: make image IMAGE_DB=... IMAGE_PNG=runs/img/NAME.png [IMAGE_OUTLINE="x y ..."]
image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_BOXES=$(BUILD)/image.boxes openroad -no_init -exit flow/scripts/image_boxes.tcl
	IMAGE_BOXES=$(BUILD)/image.boxes IMAGE_PNG=$(IMAGE_PNG) IMAGE_OUTLINE="$(IMAGE_OUTLINE)" \
		IMAGE_CONGESTION="$(IMAGE_CONGESTION)" klayout -zz -r flow/scripts/layout_image.py

# Release run: every level from its RTL to GDS, the slice's ECO included, then both whole sign-off runs and the
# project's own checks. A failing step does not stop the later ones; the target fails if any of them failed.
RELEASE = build/release
ECO_SLICE = $(BUILD)/slice/results/asap7/depth_slice/$(ECO_VARIANT)
.PHONY: signoff
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-eco
	$(MAKE) slice-abstract VARIANT=$(ECO_VARIANT) ABSTRACT_STAGE=6_final
	$(MAKE) top-final SLICE_VARIANT=$(ECO_VARIANT)
	status=0; \
	signoff run signoff/depth_slice.toml -D variant=$(ECO_VARIANT) --out $(RELEASE)/depth_slice -j $(NUM_CORES) || status=1; \
	signoff run signoff/depth_unit.toml -D slice=$(ECO_VARIANT) --out $(RELEASE)/depth_unit -j $(NUM_CORES) || status=1; \
	$(MAKE) handoff-slice VARIANT=$(ECO_VARIANT) || status=1; \
	$(MAKE) handoff-top || status=1; \
	$(MAKE) scan-shift-slice DB=$(ECO_SLICE)/6_final.odb || status=1; \
	$(MAKE) scan-shift-top DB=$(TOP_RESULTS)/6_final.odb SLICE_DB=$(ECO_SLICE)/6_final.odb || status=1; \
	$(MAKE) vt-share VT_DBS="$(ECO_SLICE)/6_final.odb $(TOP_RESULTS)/6_final.odb" || status=1; \
	$(MAKE) cell-classes CLASS_DBS="$(ECO_SLICE)/6_final.odb $(TOP_RESULTS)/6_final.odb" || status=1; \
	$(MAKE) hierarchy-skew SLICE_NETLIST=$(ECO_SLICE)/6_final.v SLICE_SPEF=$(ECO_SLICE)/6_final.spef || status=1; \
	$(MAKE) flat-timing SLICE_NETLIST=$(ECO_SLICE)/6_final.v SLICE_SPEF=$(ECO_SLICE)/6_final.spef || status=1; \
	$(MAKE) congestion-regions || status=1; \
	$(MAKE) clock-detours || status=1; \
	$(MAKE) drc-regions || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) model || status=1; \
	$(MAKE) signoff-revision BASE_VARIANT=$(VARIANT) SLICE_VARIANT=$(ECO_VARIANT) || status=1; \
	exit $$status

# The flow's final routing picture, scaled for a run record: make route-image LEVEL=slice|top IMAGE_PNG=runs/img/NAME.png
route-image:
	SRC=$(if $(filter top,$(LEVEL)),$(BUILD)/top/reports/asap7/depth_unit,$(BUILD)/slice/reports/asap7/depth_slice)/$(VARIANT)/final_routing.webp.png \
		DST=$(IMAGE_PNG) klayout -zz -r scripts/scale_image.py

# Scan shift simulation of a database: make scan-shift-slice [DB=...], make scan-shift-top [DB=...] [SLICE_DB=...]
.PHONY: scan-shift-slice scan-shift-top

scan-shift-slice:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh slice --db $(or $(DB),$(SLICE_RESULTS)/3_place.odb)

scan-shift-top:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh top --db $(or $(DB),$(TOP_RESULTS)/3_place.odb) \
		--slice-db $(or $(SLICE_DB),$(SLICE_RESULTS)/$(notdir $(or $(DB),3_place.odb)))

# Worst setup and hold paths of the top on its global routes (log grt_paths.log of the variant)
.PHONY: top-grt-paths
top-grt-paths:
	$(TOP) run RUN_SCRIPT=$(PROJECT)/scripts/grt_paths.tcl RUN_LOG_NAME_STEM=grt_paths

# Clock nets that the top's global route detours (route longer than 1.5 times the pins' half perimeter plus 50 um)
.PHONY: clock-detours
clock-detours:
	mkdir -p build/congestion
	DETOUR_DB=$(TOP_RESULTS)/5_1_grt.odb DETOUR_GUIDES=$(TOP_RESULTS)/route.guide DETOUR_OUT=build/congestion/clock_detours.csv \
		openroad -no_init -exit scripts/clock_detours.tcl

# Overflow of the top's global route by region of the floorplan
.PHONY: congestion-regions
congestion-regions:
	mkdir -p build/congestion
	printf 'read_db %s\nwrite_def %s\n' $(TOP_RESULTS)/5_1_grt.odb build/congestion/top.def > build/congestion/write_def.tcl
	openroad -no_init -exit build/congestion/write_def.tcl
	python3 scripts/congestion_regions.py $(BUILD)/top/reports/asap7/depth_unit/$(VARIANT)/congestion.rpt build/congestion/top.def \
		--guide $(TOP_RESULTS)/route.guide

# Detailed-route violations of the top by region, with those just past the slices' M6 bands counted by slice
SLICE_PARENT_BAND := $(shell sed -n 's/^SLICE_PARENT_BAND = //p' flow/common.mk)
.PHONY: drc-regions
drc-regions:
	mkdir -p build/congestion
	printf 'read_db %s\nwrite_def %s\n' $(TOP_RESULTS)/5_route.odb build/congestion/top_route.def > build/congestion/write_route_def.tcl
	openroad -no_init -exit build/congestion/write_route_def.tcl
	python3 scripts/drc_regions.py $(BUILD)/top/reports/asap7/depth_unit/$(VARIANT)/5_route_drc.rpt \
		build/congestion/top_route.def --band $(SLICE_PARENT_BAND)

# Checks across the hierarchy, on the routed levels
HIER = build/hiertiming
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SLICE_SPEF ?= $(HIER)/depth_slice.spef
TOP_SPEF ?= $(HIER)/depth_unit.spef
VT_DBS ?= $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
FLAT = FLOW_HOME=$(FLOW_HOME) SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF)
.PHONY: flat-timing hierarchy-skew vt-share

$(HIER)/depth_slice.spef: $(SLICE_RESULTS)/6_final.odb
	EXTRACT_DB=$< EXTRACT_SPEF=$@ openroad -no_init -exit -threads 4 scripts/extract_spef.tcl

$(HIER)/depth_unit.spef: $(TOP_RESULTS)/6_final.odb
	EXTRACT_DB=$< EXTRACT_SPEF=$@ openroad -no_init -exit -threads 4 scripts/extract_spef.tcl

flat-timing: $(SLICE_SPEF) $(TOP_SPEF)
	$(FLAT) scripts/flat_timing.sh timing

hierarchy-skew: $(SLICE_SPEF) $(TOP_SPEF)
	$(FLAT) scripts/flat_timing.sh skew

vt-share:
	status=0; for db in $(VT_DBS); do VT_DB=$$db openroad -no_init -exit scripts/vt_share.tcl || status=1; done; exit $$status

# Cells by class (logic, clock tree, hold and setup repair, port buffers), so that repair buffers stand apart from
# the planned size
.PHONY: cell-classes
CLASS_DBS ?= $(VT_DBS)
cell-classes:
	status=0; for db in $(CLASS_DBS); do CLASS_DB=$$db openroad -no_init -exit scripts/cell_classes.tcl || status=1; done; exit $$status

# Skew across the hierarchy before the top is routed: the routed slice with its extracted wires, and the top at
# global route with wires estimated from its guides
SLOW_CELL_LIBS = $(filter-out %FAKE.lib %_SRAM_SS_nldm_211120.lib.gz %_SRAM_SS_nldm_220122.lib.gz %_SRAM_SS_nldm_220123.lib, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_nldm_*))
.PHONY: hierarchy-skew-grt

$(HIER)/grt/depth_unit.spef: $(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(HIER)/grt
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=flow/scripts/layer_parasitics.tcl \
		ESTIMATE_LIBS="$(SLOW_CELL_LIBS) $(SLICE_RESULTS)/depth_slice_slow.lib" ESTIMATE_DB=$< ESTIMATE_SPEF=$@ \
		ESTIMATE_NETLIST=$(HIER)/grt/depth_unit.v openroad -no_init -exit -threads 4 scripts/estimate_spef.tcl

hierarchy-skew-grt: $(HIER)/grt/depth_unit.spef
	FLAT_OUT=$(HIER)/skew_grt FLAT_CORNERS=slow FLAT_JOBS=1 FLAT_THREADS=4 FLOW_HOME=$(FLOW_HOME) \
		SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
		TOP_NETLIST=$(HIER)/grt/depth_unit.v TOP_SPEF=$< scripts/flat_timing.sh skew

# Skew across the hierarchy at the clock tree stage: the routed slice with its extracted wires, and the top's tree
# with wires estimated from placement (one corner a session, about 8.5 GB each)
$(HIER)/cts/depth_unit.spef: $(TOP_RESULTS)/4_cts.odb
	mkdir -p $(HIER)/cts
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=flow/scripts/layer_parasitics.tcl \
		ESTIMATE_LIBS="$(SLOW_CELL_LIBS) $(SLICE_RESULTS)/depth_slice_slow.lib" ESTIMATE_DB=$< ESTIMATE_FROM=placement \
		ESTIMATE_SPEF=$@ ESTIMATE_NETLIST=$(HIER)/cts/depth_unit.v openroad -no_init -exit -threads 4 scripts/estimate_spef.tcl

.PHONY: hierarchy-skew-cts
hierarchy-skew-cts: $(HIER)/cts/depth_unit.spef
	FLAT_OUT=$(HIER)/skew_cts FLAT_JOBS=1 FLAT_THREADS=4 FLOW_HOME=$(FLOW_HOME) SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v \
		SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef TOP_NETLIST=$(HIER)/cts/depth_unit.v TOP_SPEF=$< scripts/flat_timing.sh skew

# Protocol models
model:
	$(MAKE) -C model/murphi

# Four-state reset simulation
fourstate:
	scripts/fourstate.sh

# Equivalence proofs of the block's surviving mutants, and their broken variants
.PHONY: mutant-proofs
mutant-proofs:
	python3 tb/proofs/mutant_proofs.py --out build/mutant_proofs
	python3 tb/proofs/mutant_proofs.py --out build/mutant_proofs --fault

# Random miter of the L2 arbiter against its copy at the RTL freeze
.PHONY: arbiter-miter
arbiter-miter:
	scripts/arbiter_miter.sh

# Continuous integration: reference model, function, slice placement and early sign-off. The protocol models
# (make model) run in the release run only.
.PHONY: ci ci-model ci-function ci-flow ci-early fourstate

ci: ci-model ci-function fourstate ci-flow ci-early

ci-model:
	python3 -m pytest model -q

ci-function:
	signoff run signoff/depth_unit.toml --only lock,design,bench,coverage,mutants --out build/ci/unit_function -j $(NUM_CORES)
	signoff run signoff/depth_slice.toml --only lock,design,bench --out build/ci/slice_function -j $(NUM_CORES)

# The SLVT share of the placed slice is an early figure: hold buffers, all LVT or RVT, lower it after the tree, and
# the target is held on the routed levels by the release run
ci-flow: slice-place
	$(MAKE) scan-shift-slice
	$(MAKE) vt-share VT_DBS=$(SLICE_RESULTS)/3_place.odb || echo "ci: the placed slice's SLVT share is over 28%; the target is judged on the routed levels (listed in signoff/pending)"
	$(MAKE) slice-abstract ABSTRACT_STAGE=3_place
	$(MAKE) top-synth

ci-early:
	signoff run signoff/depth_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/ci/slice_early -j $(NUM_CORES)
	signoff run signoff/depth_unit.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/unit_early -j $(NUM_CORES)
include eco/eco.mk
