# continuous integration: bench of both releases on both levels, the lane
# through global placement, equivalence of that netlist, early sign-off of
# both levels and the floorplan check
CI := build/ci
SIGNOFF ?= signoff

.PHONY: ci ci-bench ci-place ci-equiv ci-early ci-floorplan

ci: ci-bench ci-place ci-equiv ci-early ci-floorplan
	@echo "CI PASS"

# release 1.2's bench in full, and release 1.0's, whose open rows 1.2
# answers, without its mutants and coverage
ci-bench: eco-src
	mkdir -p $(CI)
	$(SIGNOFF) run signoff/lane_1_2.toml --only $(CI_CHECKS) --out $(CI)/lane_1_2_bench
	$(SIGNOFF) run signoff/rtmr_1_2.toml --only $(CI_CHECKS) --out $(CI)/rtmr_1_2_bench
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench --out $(CI)/lane_bench
	$(SIGNOFF) run signoff/rtmr.toml --only lock,design,bench --out $(CI)/rtmr_bench

CI_CHECKS ?= lock,design,bench,mutants,coverage

ci-place: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(CI)
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_ODB=$(LANE_RESULTS)/3_place.odb \
	$(call pnr_script,scripts/check_placed.tcl,$(CI)/lane_placed.txt)
	grep -E '^(pass|FAIL|PASS)' $(CI)/lane_placed.txt

ci-equiv: equiv-lane

ci-early: $(CI)/lane_placed.def $(RTMR)/synth/rtmr.v $(ECO)/synth/rtmr.v
	$(SIGNOFF) run signoff/lane.toml --early $(CI)/lane_placed.def --out $(CI)/lane_early
	$(SIGNOFF) run signoff/rtmr.toml --early $(RTMR)/synth/rtmr.v --out $(CI)/rtmr_early
	$(SIGNOFF) run signoff/rtmr_1_2.toml --early $(ECO)/synth/rtmr.v --out $(CI)/rtmr_1_2_early

$(CI)/lane_placed.def: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(CI)
	DEF_ODB=$< DEF_OUT=$@ $(call pnr_script,scripts/write_def.tcl,$(CI)/lane_def.log)

ci-floorplan: floorplan-check-lane

# every level of both releases from its sources to GDS, the sign-off of
# each and the project's own checks on release 1.2's final files; a failing
# step does not stop the others, and the target fails if any did
.PHONY: signoff

# The two releases' runs of a level go side by side, each with its log in
# build/signoff, and the lanes' runs come first, since each top's levels
# check reads its lane's report.
signoff: final-lane views-lane final-rtmr eco images
	mkdir -p build/signoff
	status=0; \
	for level in lane rtmr; do \
		$(SIGNOFF) run signoff/$$level.toml > build/signoff/$$level.log 2>&1 & first=$$!; \
		$(SIGNOFF) run signoff/$${level}_1_2.toml > build/signoff/$${level}_1_2.log 2>&1 & second=$$!; \
		wait $$first || status=1; wait $$second || status=1; \
		tail -n 1 build/signoff/$$level.log build/signoff/$${level}_1_2.log; \
	done; \
	$(MAKE) --no-print-directory -k check-all CHECK_STAGE=final CHECK_RELEASE=1.2 || status=1; \
	exit $$status
