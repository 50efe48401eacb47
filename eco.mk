# Functional ECO on the routed top: the patches in eco/ go into a copy of
# the sources, and the changed cones are patched into the top's routed
# database. With no patch in eco/ there is nothing to do.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# named from the sources, since the copy does not exist when make starts
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTMR_RTL))

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/patches.txt

eco-synth: $(ECO)/synth/rtmr.v

# a hunk that needs fuzz is rejected, and any reject stops the build
$(ECO_SRC)/patches.txt: $(ECO_PATCHES) $(wildcard rtl/* tb/* model/* sim/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model sim $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

$(ECO)/synth/rtmr.v: $(ECO_SRC)/patches.txt $(RTMR)/flow.sdc tools/synth.tcl $(LANE_VIEWS) $(SRAM_VIEW)
	$(call synthesize,rtmr,$@,$(ECO_RTL),$(RTMR)/flow.sdc,$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW),$(DONT_USE),)

ECO_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(LANE)/views/rtmr_lane.lef
ECO_CLOCKS := tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3

# both synthesized netlists without the registers that only one of them has
$(ECO)/cut/old.v $(ECO)/cut/new.v &: $(ECO)/synth/rtmr.v $(RTMR)/synth/rtmr.v scripts/eco_patch.py \
		$(LANE)/views/rtmr_lane.lef
	mkdir -p $(ECO)/cut
	python3 scripts/eco_patch.py --old $(RTMR)/synth/rtmr.v --new $(ECO)/synth/rtmr.v \
		--lef $(ECO_LEFS) --lib $(SLOW_LIBS) --cut $(ECO)/cut/old.v $(ECO)/cut/new.v

# A register keeps its cone only where its next state is proved equal.
$(ECO)/reports/unproved.txt: $(ECO)/cut/old.v $(ECO)/cut/new.v
	mkdir -p $(ECO)/reports
	$(call equiv_points,$(ECO)/proof,rtmr,$(ECO)/cut/old.v,$(ECO)/cut/new.v,\
		$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW),$(ECO_CLOCKS),$@)
	wc -l < $@

# Gate outputs of the new cones that simulation finds equal to a net of the
# layout are probed on ports of both cut netlists, and the proof keeps those
# that it shows equal. The patch then reads those nets instead of copying
# their cones.
$(ECO)/probe/list.txt $(ECO)/probe/old.v $(ECO)/probe/new.v &: $(ECO)/cut/old.v $(ECO)/cut/new.v \
		$(ECO)/reports/unproved.txt $(RTMR_RESULTS)/6_final.v
	mkdir -p $(ECO)/probe
	python3 scripts/eco_patch.py --old $(RTMR)/synth/rtmr.v --new $(ECO)/synth/rtmr.v \
		--lef $(ECO_LEFS) --lib $(SLOW_LIBS) --unproved $(ECO)/reports/unproved.txt --layout $(RTMR_RESULTS)/6_final.v \
		--probe $(ECO)/cut/old.v $(ECO)/cut/new.v $(ECO)/probe/old.v $(ECO)/probe/new.v $(ECO)/probe/list.txt

$(ECO)/reports/probes_left.txt: $(ECO)/probe/old.v $(ECO)/probe/new.v
	$(call equiv_points,$(ECO)/probe/proof,rtmr,$(ECO)/probe/old.v,$(ECO)/probe/new.v,\
		$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW),$(ECO_CLOCKS),$@)
	wc -l < $@

# the changed cones as a patch for the router
$(ECO)/patch.tcl $(ECO)/reports/changes.txt &: $(ECO)/synth/rtmr.v $(RTMR)/synth/rtmr.v scripts/eco_patch.py \
		$(LANE)/views/rtmr_lane.lef $(ECO)/reports/unproved.txt $(ECO)/probe/list.txt $(ECO)/reports/probes_left.txt
	mkdir -p $(ECO)/reports
	python3 scripts/eco_patch.py --old $(RTMR)/synth/rtmr.v --new $(ECO)/synth/rtmr.v \
		--lef $(ECO_LEFS) --lib $(SLOW_LIBS) --unproved $(ECO)/reports/unproved.txt --layout $(RTMR_RESULTS)/6_final.v \
		--probed $(ECO)/probe/list.txt $(ECO)/reports/probes_left.txt \
		--patch $(ECO)/patch.tcl --report $(ECO)/reports/changes.txt
	sed -n '1,/^$$/p' $(ECO)/reports/changes.txt

# The ECO is a variant of the top's flow, whose fill, report and GDS steps
# then run on its result as on the release's.
ECO_RESULTS := $(ECO)/results/asap7/rtmr/eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/rtmr/config.mk WORK_HOME=$(PROJECT)/$(ECO) FLOW_VARIANT=eco \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(ORFS_TOOLS)

.PHONY: eco eco-route

eco-route: $(ECO_RESULTS)/6_1_fill.odb

# the buffer that takes the new loads of a net of the start, and the leaf
# buffer of new clock leaves
ECO_ISOLATION_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_R

# Paths of the start that lose more than the noise (ps) and end below the
# margin (ps) at SS are repaired back to it. Paths into the lanes read up to
# about 50 ps worse in flat timing than with the lane's view.
ECO_SLACK_NOISE ?= 5

# above this many new cells, global placement spreads them before legalization
ECO_SPREAD_CELLS ?= 3000
ECO_RESTORE_MARGIN ?= 60

$(ECO_RESULTS)/6_1_fill.odb: $(RTMR_RESULTS)/6_final.odb $(ECO)/patch.tcl flow/rtmr/eco.tcl eco.mk
	mkdir -p $(ECO_RESULTS) $(ECO)/reports
	ECO_START_ODB=$(PROJECT)/$(RTMR_RESULTS)/6_final.odb ECO_START_SDC=$(PROJECT)/$(RTMR_RESULTS)/6_final.sdc \
	ECO_PATCH=$(PROJECT)/$(ECO)/patch.tcl ECO_REPORTS=$(PROJECT)/$(ECO)/reports \
	ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_SLACK_NOISE=$(ECO_SLACK_NOISE) ECO_SPREAD_CELLS=$(ECO_SPREAD_CELLS) \
	ECO_RESTORE_MARGIN=$(ECO_RESTORE_MARGIN) \
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/rtmr/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; false; }
	grep -E 'FLW-(098|099|100)' $(ECO)/eco.log

# lists that the ECO stage writes beside its database
$(ECO)/reports/added.txt $(ECO)/reports/frozen.txt: $(ECO_RESULTS)/6_1_fill.odb ;

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb flow/final.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(LANE)/final/rtmr_lane.gds
	$(ECO_FLOW) do-gds

$(ECO)/final/rtmr.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO)/final/rtmr.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(ECO)/reports/final_timing.txt: $(ECO_RESULTS)/6_final.odb flow/report_stage.tcl
	$(call stage_report,$(ECO_RESULTS),6_final,6_final,extracted,$@,RTMR_VIEW_LIBS,$(RTMR_SINKS))

# worst setup and hold of each corner from a stage report, before and after
worst_slack = sed -n '/^corner check/,/^$$/p' $(1) | awk 'NF == 5 && $$2 ~ /^m/ { \
	key = $$1 " " ($$2 == "max" ? "setup" : "hold"); if (!(key in worst) || $$4 < worst[key]) worst[key] = $$4 } \
	END { for (key in worst) printf "  %-12s %7.1f\n", key, worst[key] }' | sort

# slack of every endpoint, release 1.0 and the ECO, from each one's stage report
endpoint_slack = mkdir -p $(dir $(4)); \
	REPORT_SLOW_LIBS="$(SLOW_LIBS) $(call RTMR_VIEW_LIBS,slow)" REPORT_FAST_LIBS="$(FAST_LIBS) $(call RTMR_VIEW_LIBS,fast)" \
	REPORT_ODB=$(1) REPORT_SDC=$(2) REPORT_SPEF=$(3) REPORT_FILE=$(4) \
	$(call pnr_script,flow/endpoint_slack.tcl,$(4).log)

$(ECO)/reports/base_endpoints.txt: $(RTMR)/reports/final_timing.txt flow/endpoint_slack.tcl
	$(call endpoint_slack,$(RTMR_RESULTS)/6_final.odb,$(RTMR_RESULTS)/6_final.sdc,$(RTMR)/reports/final_timing.spef,$@)

$(ECO)/reports/endpoints.txt: $(ECO)/reports/final_timing.txt flow/endpoint_slack.tcl
	$(call endpoint_slack,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.sdc,$(ECO)/reports/final_timing.spef,$@)

$(ECO)/reports/compare.txt: $(RTMR)/final/rtmr.def $(ECO)/final/rtmr.def $(ECO)/reports/base_endpoints.txt \
		$(ECO)/reports/endpoints.txt $(ECO)/reports/changes.txt scripts/eco_compare.py
	python3 scripts/eco_compare.py --before $(RTMR)/final/rtmr.def --after $(ECO)/final/rtmr.def \
		--slack $(ECO)/reports/base_endpoints.txt $(ECO)/reports/endpoints.txt --changes $(ECO)/reports/changes.txt > $@.part
	mv $@.part $@

$(ECO)/reports/eco.txt: $(ECO)/reports/changes.txt $(ECO)/reports/final_timing.txt $(RTMR)/reports/final_timing.txt \
		$(ECO)/reports/compare.txt
	{ echo "patches: $$(tr '\n' ' ' < $(ECO_SRC)/patches.txt)"; echo; \
	  sed -n '1,/^$$/p' $(ECO)/reports/changes.txt; \
	  cat $(ECO)/reports/eco_layout.txt; echo; \
	  echo "global routing:"; $(call route_overflow,$(ECO)/eco.log) | sed 's/^/  /'; echo; \
	  echo "worst slack in ps, flow extraction of release 1.0:"; $(call worst_slack,$(RTMR)/reports/final_timing.txt); echo; \
	  echo "worst slack in ps, flow extraction after the ECO:"; $(call worst_slack,$(ECO)/reports/final_timing.txt); echo; \
	  echo "against release 1.0's routed top:"; sed 's/^/  /' $(ECO)/reports/compare.txt; \
	} > $@
	cat $@

ifneq ($(ECO_PATCHES),)
eco: $(ECO)/final/rtmr.def $(ECO)/final/rtmr.gds $(ECO)/reports/eco.txt
else
eco:
	@echo "no patch in eco/, so no ECO"
endif

# the routed netlist of the ECO against the synthesized patched RTL
.PHONY: eco-equiv

eco-equiv: $(ECO_RESULTS)/6_final.odb $(ECO)/synth/rtmr.v
	$(call equiv_netlists,$(ECO)/equiv,rtmr,$(ECO)/synth/rtmr.v,$(ECO_RESULTS)/6_final.v,\
		$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW),$(ECO)/synth/stages,$(ECO_CLOCKS))
