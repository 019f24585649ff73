# Revised chip floorplan: the top as an ECO on the routed base

# The base's top variant and the slice variant that it was built on
BASE_VARIANT ?= $(VARIANT)
REVISION_VARIANT ?= rev
REVISION_SLICE = $(or $(SLICE_VARIANT),$(ECO_VARIANT))

# Overflow iterations of the ECO's global route, and its detailed route iterations, as for the base's
REVISION_GRT_ITERATIONS ?= 10
REVISION_ROUTE_ITERATIONS ?= 30

REVISION = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/top/config.mk WORK_HOME=$(BUILD)/top \
	FLOW_VARIANT=$(REVISION_VARIANT) SLICE_VARIANT=$(REVISION_SLICE)
BASE_RESULTS = $(BUILD)/top/results/asap7/depth_unit/$(BASE_VARIANT)
REVISION_RESULTS = $(BUILD)/top/results/asap7/depth_unit/$(REVISION_VARIANT)
REVISION_COPY = $(BUILD)/top/objects/asap7/depth_unit/$(REVISION_VARIANT)/eco

.PHONY: revision revision-patch revision-disturbance revision-check-floorplan handoff-revision signoff-revision

# Copy every file that a patch in eco/ changes and apply the patches to the copies
revision-patch:
	rm -rf $(REVISION_COPY)
	mkdir -p $(REVISION_COPY)
	for file in $$(sed -n 's|^+++ b/||p' eco/*.patch); do \
		mkdir -p $(REVISION_COPY)/$$(dirname $$file) && cp $$file $(REVISION_COPY)/$$file || exit 1; \
	done
	for patch in eco/*.patch; do patch -d $(REVISION_COPY) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ECO stage on the base's final database, then the finish stages and GDS in the revision's own variant
revision: revision-patch
	mkdir -p $(REVISION_RESULTS)
	$(REVISION) run RUN_SCRIPT=$(PROJECT)/flow/scripts/revision_eco.tcl RUN_LOG_NAME_STEM=5_4_revision \
		REVISION_FROM=$(BASE_VARIANT) REVISION_PINS=$(REVISION_COPY)/flow/scripts/top_pins.tcl \
		REVISION_GRT_ITERATIONS=$(REVISION_GRT_ITERATIONS) REVISION_ROUTE_ITERATIONS=$(REVISION_ROUTE_ITERATIONS)
	$(REVISION) do-finish
	$(REVISION) do-gds

# Cells added and moved against the base top's, 15% at most
revision-disturbance:
	DISTURBANCE_BASE=$(BASE_RESULTS)/6_final.odb DISTURBANCE_ECO=$(REVISION_RESULTS)/6_final.odb \
		openroad -no_init -exit scripts/eco_disturbance.tcl

# Floorplan and scan targets on the revision's final database, with its own pin sides
revision-check-floorplan: revision-patch
	$(REVISION) run RUN_SCRIPT=$(REVISION_COPY)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DB=$(REVISION_RESULTS)/6_final.odb

# Hand-off views of the revision: GDS, LEF with the pins, Liberty per corner (one corner a session), netlist,
# SPEF per corner and SDC by mode. The kit has one set of extraction rules, so the three SPEF files hold the same
# parasitics under the name of each corner.
HANDOFF_REVISION = $(HANDOFF)/depth_unit_eco
REVISION_SDC = $(foreach mode,func shift,$(or $(wildcard $(REVISION_COPY)/flow/sdc/depth_unit.$(mode).sdc),flow/sdc/depth_unit.$(mode).sdc))

handoff-revision: revision-patch
	$(REVISION) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF_REVISION) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(REVISION) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF_REVISION) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(REVISION) $(HANDOFF_VIEWS) VIEW_DIR=$(HANDOFF_REVISION) CORNERS=typ RUN_LOG_NAME_STEM=handoff_typ
	cp $(REVISION_RESULTS)/6_final.gds $(HANDOFF_REVISION)/depth_unit.gds
	cp $(REVISION_RESULTS)/6_final.v $(HANDOFF_REVISION)/depth_unit.v
	for corner in slow typ fast; do cp $(REVISION_RESULTS)/6_final.spef $(HANDOFF_REVISION)/depth_unit_$$corner.spef || exit 1; done
	cp $(REVISION_SDC) $(HANDOFF_REVISION)/

# Parasitics of the revision for the checks across the hierarchy
REVISION_HIER = $(HIER)/revision
REVISION_SLICE_RESULTS = $(BUILD)/slice/results/asap7/depth_slice/$(REVISION_SLICE)

$(REVISION_HIER)/depth_unit.spef: $(REVISION_RESULTS)/6_final.odb
	mkdir -p $(REVISION_HIER)
	EXTRACT_DB=$< EXTRACT_SPEF=$@ openroad -no_init -exit -threads 4 scripts/extract_spef.tcl

# Release steps of the revision, after the base's: ECO, sign-off, disturbance, hand-off and the project's checks.
# A failing step does not stop the later ones; the target fails if any of them failed.
signoff-revision:
	$(MAKE) revision
	status=0; \
	signoff run signoff/depth_unit_eco.toml -D base=$(BASE_VARIANT) -D top=$(REVISION_VARIANT) -D slice=$(REVISION_SLICE) \
		--out $(RELEASE)/depth_unit_eco -j $(NUM_CORES) || status=1; \
	$(MAKE) revision-disturbance || status=1; \
	$(MAKE) handoff-revision || status=1; \
	$(MAKE) scan-shift-top DB=$(REVISION_RESULTS)/6_final.odb SLICE_DB=$(REVISION_SLICE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) $(REVISION_HIER)/depth_unit.spef || status=1; \
	$(MAKE) hierarchy-skew FLAT_OUT=$(REVISION_HIER)/skew TOP_NETLIST=$(REVISION_RESULTS)/6_final.v \
		TOP_SPEF=$(REVISION_HIER)/depth_unit.spef SLICE_NETLIST=$(REVISION_SLICE_RESULTS)/6_final.v \
		SLICE_SPEF=$(REVISION_SLICE_RESULTS)/6_final.spef || status=1; \
	$(MAKE) flat-timing FLAT_OUT=$(REVISION_HIER)/timing TOP_NETLIST=$(REVISION_RESULTS)/6_final.v \
		TOP_SPEF=$(REVISION_HIER)/depth_unit.spef SLICE_NETLIST=$(REVISION_SLICE_RESULTS)/6_final.v \
		SLICE_SPEF=$(REVISION_SLICE_RESULTS)/6_final.spef || status=1; \
	$(MAKE) revision-check-floorplan || status=1; \
	exit $$status
