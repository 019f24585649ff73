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

$(BUILD)/views/fakeregfile_128x64.lib: flow/views/sram_liberty.tcl
	tclsh flow/views/sram_liberty.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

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

# Slice views for the top, one corner a session
slice-abstract: slice-place
	$(SLICE) run CORNERS=slow RUN_SCRIPT=$(PROJECT)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_slow
	$(SLICE) run CORNERS=fast RUN_SCRIPT=$(PROJECT)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_fast
	$(SLICE) run CORNERS=typ RUN_SCRIPT=$(PROJECT)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_typ

# Block top
top-synth: views slice-abstract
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

# Layout picture of a database: make image IMAGE_DB=... IMAGE_PNG=runs/img/NAME.png [IMAGE_OUTLINE="x y ..."]
image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_BOXES=$(BUILD)/image.boxes openroad -no_init -exit flow/scripts/image_boxes.tcl
	IMAGE_BOXES=$(BUILD)/image.boxes IMAGE_PNG=$(IMAGE_PNG) IMAGE_OUTLINE="$(IMAGE_OUTLINE)" klayout -zz -r flow/scripts/layout_image.py

# Protocol models
model:
	$(MAKE) -C model/murphi

# Four-state reset simulation
fourstate:
	scripts/fourstate.sh

# Continuous integration: model, function, slice placement and early sign-off
.PHONY: ci ci-model ci-function ci-flow ci-early fourstate

ci: ci-model ci-function fourstate ci-flow ci-early

ci-model:
	python3 -m pytest model -q

ci-function:
	signoff run signoff/depth_unit.toml --only lock,design,bench,coverage,mutants --out build/ci/unit_function -j $(NUM_CORES)
	signoff run signoff/depth_slice.toml --only lock,design,bench --out build/ci/slice_function -j $(NUM_CORES)

ci-flow: slice-place slice-abstract top-synth

ci-early:
	signoff run signoff/depth_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/ci/slice_early -j $(NUM_CORES)
	signoff run signoff/depth_unit.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/unit_early -j $(NUM_CORES)
