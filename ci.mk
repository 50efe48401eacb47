# continuous integration: the bench of both levels, the lane through global
# placement, equivalence of that netlist, early sign-off of both levels and
# the floorplan check. The parts are independent and run side by side.
CI := build/ci
SIGNOFF ?= signoff
CI_JOBS ?= 4

.PHONY: ci ci-parts ci-bench-lane ci-bench-rtmr ci-place ci-equiv ci-early ci-floorplan

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-parts
	@echo "CI PASS"

ci-parts: ci-bench-lane ci-bench-rtmr ci-place ci-equiv ci-early ci-floorplan

CI_CHECKS ?= lock,design,bench,mutants,coverage

ci-bench-lane:
	mkdir -p $(CI)
	$(SIGNOFF) run signoff/lane.toml --only $(CI_CHECKS) --out $(CI)/lane_bench

ci-bench-rtmr:
	mkdir -p $(CI)
	$(SIGNOFF) run signoff/rtmr.toml --only $(CI_CHECKS) --out $(CI)/rtmr_bench

ci-place: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(CI)
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_ODB=$(LANE_RESULTS)/3_place.odb \
	$(call pnr_script,scripts/check_placed.tcl,$(CI)/lane_placed.txt)
	grep -E '^(pass|FAIL|PASS)' $(CI)/lane_placed.txt

ci-equiv: equiv-lane

# The top's early run reads views of the placed lane, so that CI need not
# route the lane. Its synthesis reads the same views and stays in build/ci.
CI_LANE_VIEWS := $(CI)/lane_views
CI_LANE_LIBS := $(foreach corner,slow typical fast,$(CI_LANE_VIEWS)/rtmr_lane_$(corner).lib)

$(CI_LANE_VIEWS)/rtmr_lane.lef: $(LANE_RESULTS)/3_place.odb flow/lane/abstract.tcl
	mkdir -p $(dir $@)
	ABSTRACT_ODB=$(LANE_RESULTS)/3_place.odb ABSTRACT_LEF=$@ \
	$(call pnr_script,flow/lane/abstract.tcl,$(CI_LANE_VIEWS)/abstract_lef.log)

$(CI_LANE_VIEWS)/rtmr_lane_%.lib: $(LANE_RESULTS)/3_place.odb flow/lane/abstract.tcl flow/view_arcs.tcl tools/timing.tcl
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(LANE_RESULTS)/3_place.sdc > $(CI_LANE_VIEWS)/abstract_$*.sdc
	ABSTRACT_LIBS="$($(call uppercase,$*)_LIBS)" ABSTRACT_ODB=$(LANE_RESULTS)/3_place.odb ABSTRACT_PLACED=1 \
	ABSTRACT_SDC=$(CI_LANE_VIEWS)/abstract_$*.sdc ABSTRACT_LIB=$@ \
	$(call pnr_script,flow/lane/abstract.tcl,$(CI_LANE_VIEWS)/abstract_$*.log)

$(CI)/rtmr_synth.v: $(RTMR_RTL) $(RTMR)/flow.sdc tools/synth.tcl $(CI_LANE_LIBS) $(SRAM_VIEW)
	$(call synthesize,rtmr,$@,$(RTMR_RTL),$(RTMR)/flow.sdc,$(SLOW_LIBS) $(CI_LANE_VIEWS)/rtmr_lane_slow.lib $(SRAM_VIEW),$(DONT_USE),)

ci-early: $(CI)/lane_placed.def $(CI)/rtmr_synth.v $(CI_LANE_VIEWS)/rtmr_lane.lef
	$(SIGNOFF) run signoff/lane.toml --early $(CI)/lane_placed.def --out $(CI)/lane_early
	$(SIGNOFF) run signoff/rtmr.toml --early $(CI)/rtmr_synth.v -D lane_views=$(CI_LANE_VIEWS) --out $(CI)/rtmr_early

$(CI)/lane_placed.def: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(CI)
	DEF_ODB=$< DEF_OUT=$@ $(call pnr_script,scripts/write_def.tcl,$(CI)/lane_def.log)

ci-floorplan: floorplan-check-lane

# every level from its sources to GDS, the sign-off of each and the
# project's own checks on the final files; a failing step does not stop the
# others, and the target fails if any did. The lane's run comes first, since
# the top's levels check reads its report. The ECO stage runs only while
# eco/ holds a patch. SIGNOFF_FLAGS=--release runs each level against the
# release bars, where nothing may be open.
.PHONY: signoff
SIGNOFF_FLAGS ?=

signoff: final-lane views-lane final-rtmr eco images
	mkdir -p build/signoff
	status=0; \
	for level in lane rtmr; do \
		$(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) > build/signoff/$$level.log 2>&1 || status=1; \
		tail -n 1 build/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k check-all CHECK_STAGE=final || status=1; \
	exit $$status
