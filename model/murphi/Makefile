# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD := ../../build/murphi

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.NOTPARALLEL:
.DELETE_ON_ERROR:

MODELS := l2_exchange rmw_pipeline rmw_pipeline_quads ring_handshake

FAULTS := credit_before_link_up grant_during_burst resets_apart \
          no_distance_1_forward no_distance_2_bypass no_distance_3_bypass \
          bypass_ignores_slot drain_ignores_s7 pattern_keeps_plane_fit \
          rebuild_tracks_plane_fit arm_on_request_low request_on_one_sample \
          short_core_reset

.PHONY: all model faults clean tool $(MODELS:%=check-%) $(FAULTS:%=fault-%)

all model: $(MODELS:%=check-%)
	@echo "model: every protocol model passed"

faults: $(FAULTS:%=fault-%)
	@echo "faults: every broken variant failed with a counterexample"

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install it with: apt-get install rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# Print the verifier's progress about every 15 seconds and its verdict
progress = awk '/states explored in/ { \
                  match($$0, /explored in [0-9]+s/); seconds = substr($$0, RSTART + 12, RLENGTH - 13) + 0; \
                  if (seconds >= shown + 15) { print "  " $$0; shown = seconds; fflush() } \
                  next } \
                /liveness constraints proved/ { if (++proved % 20 == 1) { print "  " $$0; fflush() } next } \
                /error trace for the error/ { trace = 1; next } \
                trace == 1 && NF > 0 { print "  counterexample: " $$0; trace = 2; fflush() } \
                /^\tcover|No error found|error\(s\) found|states, .* rules fired/ { \
                  print "  " $$0; fflush() }'

# Generate, compile and run one model: $(call verify,name,threads)
define verify
	@echo "$(1): generating the verifier"
	$(RUMUR) --threads $(2) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "$(1): checking"
	@timeout $(TIME_LIMIT) stdbuf -oL $(BUILD)/$(1) 2>&1 | tee $(BUILD)/$(1).log | $(progress); \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, past $(TIME_LIMIT) s"; exit 1; fi
endef

# Sizes

$(BUILD)/l2_exchange.m: l2_exchange.m | $(BUILD) tool
	cp $< $@

$(BUILD)/rmw_pipeline.m: rmw_pipeline.m | $(BUILD) tool
	cp $< $@

$(BUILD)/rmw_pipeline_quads.m: rmw_pipeline.m | $(BUILD) tool
	sed -e 's/^  SLOTS: 2;/  SLOTS: 1;/' \
	    -e 's/^  TILES: 3;/  TILES: 2;/' \
	    -e 's/^  QUADS: 1;/  QUADS: 2;/' $< > $@
	@[ $$(grep -c -E '^  (SLOTS: 1|TILES: 2|QUADS: 2);' $@) -eq 3 ] || { echo "$@: sizes not set"; exit 1; }

$(BUILD)/ring_handshake.m: ring_handshake.m | $(BUILD) tool
	cp $< $@

$(MODELS:%=check-%): check-%: $(BUILD)/%.m
	$(call verify,$*,$(THREADS))
	@grep -q "No error found" $(BUILD)/$*.log || { echo "$*: FAIL"; exit 1; }
	@echo "$*: PASS"

# Broken variants

# Stop if the edit did not change the model
changed = cmp -s $(1) $(2) && { echo "$(2): the edit matched nothing"; rm -f $(2); exit 1; } || true

$(BUILD)/fault_credit_before_link_up.m: $(BUILD)/l2_exchange.m
	sed 's/l2_phase = L2_WAIT & block_phase = BLOCK_UP/l2_phase = L2_WAIT/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_grant_during_burst.m: $(BUILD)/l2_exchange.m
	sed '/^    & !burst_active$$/d' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_resets_apart.m: $(BUILD)/l2_exchange.m
	sed 's/(!reset_pin | (block_entered & l2_entered))/true/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_no_distance_1_forward.m: $(BUILD)/rmw_pipeline_quads.m
	sed 's/^  return same_word(s6, s5);/  return false;/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_no_distance_2_bypass.m: $(BUILD)/rmw_pipeline_quads.m
	sed 's/^  if same_word(s7, s5) then/  if false then/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_no_distance_3_bypass.m: $(BUILD)/rmw_pipeline_quads.m
	sed 's/^  elsif same_word(s8, s5) then/  elsif false then/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_bypass_ignores_slot.m: $(BUILD)/rmw_pipeline.m
	sed 's/ & a.slot = b.slot//' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_drain_ignores_s7.m: $(BUILD)/rmw_pipeline_quads.m
	sed 's/ & !stage\[7\].valid;$$/;/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_pattern_keeps_plane_fit.m: $(BUILD)/rmw_pipeline_quads.m
	sed 's/^      load_pattern();$$//' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_rebuild_tracks_plane_fit.m: $(BUILD)/rmw_pipeline_quads.m
	sed 's/depth := header.plane ^ header.offset;/& track_fit(s, header.plane);/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_arm_on_request_low.m: $(BUILD)/ring_handshake.m
	sed 's/armed := armed | (reset_answered & !request_sync);/armed := armed | !request_sync;/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_request_on_one_sample.m: $(BUILD)/ring_handshake.m
	sed 's/core_up := accepting_sync & accepting_before;/core_up := accepting_sync;/' $< > $@
	@$(call changed,$<,$@)

$(BUILD)/fault_short_core_reset.m: $(BUILD)/ring_handshake.m
	sed 's/^  CORE_RESET_EDGES: 5;/  CORE_RESET_EDGES: 2;/' $< > $@
	@$(call changed,$<,$@)

# Check each variant on one thread, so that its counterexample is the
# shortest one and the same on every run
$(FAULTS:%=fault-%): fault-%: $(BUILD)/fault_%.m
	$(call verify,fault_$*,1)
	@grep -q "error trace for the error" $(BUILD)/fault_$*.log || { echo "fault_$*: FAIL, no counterexample"; exit 1; }
	@echo "fault_$*: PASS, counterexample found"

clean:
	rm -rf $(BUILD)
