# hand-off views of the top, the checks of those views against the layout
# and the skew report, on the routed layouts named below
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_RTMR_RESULTS ?= $(RTMR_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE)/views
HANDOFF_SRAM_VIEW ?= $(SRAM_VIEW)
HANDOFF_RTMR_DEF ?= $(RTMR)/final/rtmr.def
RTMR_VIEW_DIR ?= $(RTMR)/views

.PHONY: views-rtmr check-views skew-report handoff

corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_libs = $(filter-out $(SRAM_VIEW),$(call check_libs,$(call corner_code,$(1)))) $(HANDOFF_SRAM_VIEW)

# views of the routed top: a LEF abstract, and a timing view for each
# corner in a session of its own. Written from the top with the lanes as
# timing views, some arcs through a lane came out up to 38 ps short of what
# the same session timed (runs/handoff.rst), so the timing views are written
# from flat timing of both levels, with the constraints of the flat check.
# Those keep the hold of the PHY receive inputs at the block's pins, which
# the top's flow leaves to the lanes.
RTMR_VIEWS := $(RTMR_VIEW_DIR)/rtmr.lef $(foreach corner,slow typical fast,$(RTMR_VIEW_DIR)/rtmr_$(corner).lib)
HANDOFF_LANE_NETLIST ?= $(HANDOFF_LANE_RESULTS)/6_final.v
HANDOFF_RTMR_NETLIST ?= $(HANDOFF_RTMR_RESULTS)/6_final.v
HANDOFF_LANE_SPEF ?= $(HANDOFF_LANE_RESULTS)/6_final.spef
HANDOFF_RTMR_SPEF ?= $(HANDOFF_RTMR_RESULTS)/6_final.spef

# flat design of a corner: $(call flat_env,corner,work folder)
flat_env = CHECK_CORNER=$(call corner_code,$(1)) CHECK_SLOW_CORNER=SS CHECK_MODE=func \
	CHECK_LIBS="$(call handoff_libs,$(1))" CHECK_TOP=rtmr \
	CHECK_LANE_NETLIST=$(HANDOFF_LANE_NETLIST) CHECK_TOP_NETLIST=$(HANDOFF_RTMR_NETLIST) \
	CHECK_LANE_SPEF=$(HANDOFF_LANE_SPEF) CHECK_TOP_SPEF=$(HANDOFF_RTMR_SPEF) \
	CHECK_PARASITICS="extracted by the flow" CHECK_CLOCKS=propagated \
	CHECK_TOP_SDC="constraints/rtmr_func.sdc $(2)/rtmr_unloaded.sdc" CHECK_LANE_SDC="$(CHECK_LANE_SDC_func)" \
	CHECK_WORK=$(2)

# The port loads are left out of the constraints, because the views are
# compared with no load beyond each output's own net, and a load of zero
# set over another does not replace it once parasitics are read. Driving
# cells are left out as they would go into every arc.
unloaded_sdc = grep -v -e set_driving_cell -e '^set_load'

# The views are written on every call, in about a minute, and name the
# layouts only as inputs, so that they never start a rebuild of either level.
views-rtmr:
	$(call require,$@,$(HANDOFF_RTMR_RESULTS)/6_final.odb $(HANDOFF_SRAM_VIEW) $(HANDOFF_LANE_NETLIST) \
		$(HANDOFF_RTMR_NETLIST) $(HANDOFF_LANE_SPEF) $(HANDOFF_RTMR_SPEF))
	rm -rf $(RTMR_VIEW_DIR)/flat
	mkdir -p $(RTMR_VIEW_DIR)/flat
	$(unloaded_sdc) constraints/rtmr.sdc > $(RTMR_VIEW_DIR)/flat/rtmr_unloaded.sdc
	ABSTRACT_ODB=$(HANDOFF_RTMR_RESULTS)/6_final.odb ABSTRACT_LEF=$(RTMR_VIEW_DIR)/rtmr.lef \
	$(call pnr_script,flow/rtmr/abstract.tcl,$(RTMR_VIEW_DIR)/abstract_lef.log)
	$(foreach corner,slow typical fast,$(call flat_env,$(corner),$(RTMR_VIEW_DIR)/flat) VIEW_LIB=$(RTMR_VIEW_DIR)/rtmr_$(corner).lib \
		$(call pnr_script,flow/rtmr/flat_view.tcl,$(RTMR_VIEW_DIR)/flat_view_$(corner).log)$(newline))
	@echo "setup and hold arcs of the views from flat timing in $(STA_EXE), logs in $(RTMR_VIEW_DIR)"
	@$(foreach corner,slow typical fast,$(call view_input_session,$(corner)) &) wait
	@for corner in slow typical fast; do grep -h '^arcs:' $(RTMR_VIEW_DIR)/view_inputs_$$corner.log || \
		{ tail -5 $(RTMR_VIEW_DIR)/view_inputs_$$corner.log; exit 1; }; done

# Each view's setup and hold arcs, against the inputs' capture clocks, in the
# timer of the sign-off and the checks: the layout tool's arcs of the AXI4-Lite
# handshake inputs differ from it by up to 12 ps.
view_input_session = $(call flat_env,$(1),$(RTMR_VIEW_DIR)/flat) VIEW_LIB=$(RTMR_VIEW_DIR)/rtmr_$(1).lib \
	timeout 1200 $(STA_EXE) -no_init -exit flow/rtmr/view_inputs.tcl > $(RTMR_VIEW_DIR)/view_inputs_$(1).log 2>&1

define newline


endef

# Each view against the layout that it came from: the LEF against the final
# DEF, and each timing view against flat timing of both levels' routed
# netlists and parasitics at its corner. Like the other checks, this one
# builds nothing and fails on a missing input.
VIEW_CHECKS := $(CHECKS)/views

view_session = CHECK_LEVEL=top CHECK_VIEW=$(RTMR_VIEW_DIR)/rtmr_$(1).lib $(call flat_env,$(1),$(VIEW_CHECKS)) \
	CHECK_REPORT=$(VIEW_CHECKS)/timing_$(1).txt \
	timeout 1200 $(STA_EXE) -no_init -exit scripts/check_view_timing.tcl > $(VIEW_CHECKS)/timing_$(1).log 2>&1

# The lane's views come from the flow's constraints, in which scan_en and
# test_mode are free, so the lane alone is timed with those too.
lane_view_session = CHECK_LEVEL=lane CHECK_VIEW=$(HANDOFF_LANE_VIEWS)/rtmr_lane_$(1).lib CHECK_CORNER=$(call corner_code,$(1)) \
	CHECK_LIBS="$(call handoff_libs,$(1))" CHECK_TOP=rtmr_lane \
	CHECK_LANE_NETLIST=$(HANDOFF_LANE_NETLIST) CHECK_LANE_SPEF=$(HANDOFF_LANE_SPEF) \
	CHECK_PARASITICS="extracted by the flow" CHECK_LANE_SDC=$(VIEW_CHECKS)/lane_unloaded.sdc \
	CHECK_WORK=$(VIEW_CHECKS)/lane CHECK_REPORT=$(VIEW_CHECKS)/lane_timing_$(1).txt \
	timeout 900 $(STA_EXE) -no_init -exit scripts/check_view_timing.tcl > $(VIEW_CHECKS)/lane_timing_$(1).log 2>&1

# Every lane input at the top with the lane views, as the top's sign-off
# times it, against flat timing of both levels. The lane's view relates each
# input to its tx_clk or rx_clk pin, so the top applies that clock's
# uncertainty, and its arcs carry the rest of the capture clock's. The
# first session writes the figures of the top with the views, the second
# times the flat design and compares.
input_session = (CHECK_SIDE=views CHECK_LANE=rtmr_lane CHECK_VIEW=$(HANDOFF_LANE_VIEWS)/rtmr_lane_$(1).lib \
	CHECK_FIGURES=$(VIEW_CHECKS)/inputs_views_$(1).txt $(call flat_env,$(1),$(VIEW_CHECKS)) \
	timeout 600 $(STA_EXE) -no_init -exit scripts/check_view_inputs.tcl > $(VIEW_CHECKS)/inputs_views_$(1).log 2>&1; \
	CHECK_SIDE=flat CHECK_VIEW=$(HANDOFF_LANE_VIEWS)/rtmr_lane_$(1).lib CHECK_FIGURES=$(VIEW_CHECKS)/inputs_views_$(1).txt \
	$(call flat_env,$(1),$(VIEW_CHECKS)) CHECK_REPORT=$(VIEW_CHECKS)/inputs_$(1).txt \
	timeout 1200 $(STA_EXE) -no_init -exit scripts/check_view_inputs.tcl > $(VIEW_CHECKS)/inputs_$(1).log 2>&1)

VIEW_PARTS := abstract $(foreach corner,slow typical fast,lane_timing_$(corner) timing_$(corner) inputs_$(corner))

check-views:
	$(call require,$@,$(RTMR_VIEWS) $(HANDOFF_RTMR_DEF) $(HANDOFF_LANE_NETLIST) $(HANDOFF_RTMR_NETLIST) \
		$(HANDOFF_LANE_SPEF) $(HANDOFF_RTMR_SPEF) $(foreach corner,slow typical fast,$(HANDOFF_LANE_VIEWS)/rtmr_lane_$(corner).lib))
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)/lane
	$(unloaded_sdc) constraints/rtmr.sdc > $(VIEW_CHECKS)/rtmr_unloaded.sdc
	cat $(LANE_SDC) | $(unloaded_sdc) > $(VIEW_CHECKS)/lane_unloaded.sdc
	-tclsh scripts/check_view_abstract.tcl $(RTMR_VIEW_DIR)/rtmr.lef $(HANDOFF_RTMR_DEF) rtmr \
		$(VIEW_CHECKS)/abstract.txt > $(VIEW_CHECKS)/abstract.log 2>&1
	@echo "timing views and lane inputs against the routed lane and flat timing in $(STA_EXE), slow, typical and fast, logs in $(VIEW_CHECKS)"
	-@$(call lane_view_session,slow) & $(call lane_view_session,typical) & $(call lane_view_session,fast) & \
	$(call view_session,slow) & $(call view_session,typical) & $(call view_session,fast) & \
	$(call input_session,slow) & $(call input_session,typical) & $(call input_session,fast) & wait
	$(call sections,$(VIEW_CHECKS)/report.txt,$(foreach part,$(VIEW_PARTS),$(VIEW_CHECKS)/$(part).txt))
	$(call verdict,$@,$(VIEW_CHECKS)/report.txt,$(words $(VIEW_PARTS)))

# Skew among tx_clk, tx_clk_div2 and tx_clk_div4 through the hierarchy, at
# both corners, from the netlists and parasitics that CHECK_STAGE names.
SKEW_CHECKS := $(CHECKS)/skew

skew_session = CHECK_LEVEL=flat CHECK_LIMITS=skew CHECK_CORNER=$(1) CHECK_SLOW_CORNER=SS CHECK_MODE=func \
	CHECK_LIBS="$(call check_libs,$(1))" CHECK_TOP=rtmr CHECK_LANE=rtmr_lane \
	CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_RTMR_NETLIST) \
	CHECK_LANE_SPEF=$(call check_lane_spef,$(1)) CHECK_TOP_SPEF=$(call check_rtmr_spef,$(1)) \
	CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_CLOCKS=propagated \
	CHECK_TOP_SDC="$(CHECK_TOP_SDC_func)" CHECK_LANE_SDC="$(CHECK_LANE_SDC_func)" \
	CHECK_WORK=$(SKEW_CHECKS) CHECK_REPORT=$(SKEW_CHECKS)/flat_$(1).txt \
	timeout 900 $(STA_EXE) -no_init -exit scripts/check_clocks.tcl > $(SKEW_CHECKS)/flat_$(1).log 2>&1

skew-report: check-inputs
	rm -rf $(SKEW_CHECKS)
	mkdir -p $(SKEW_CHECKS)
	@echo "skew through the hierarchy in $(STA_EXE) at SS and FF, logs in $(SKEW_CHECKS)"
	-@$(call skew_session,SS) & $(call skew_session,FF) & wait
	$(call sections,$(SKEW_CHECKS)/report.txt,$(foreach corner,SS FF,$(SKEW_CHECKS)/flat_$(corner).txt))
	$(call verdict,$@,$(SKEW_CHECKS)/report.txt,2)

# Hand-off of the top, with the lane's files that its netlist and parasitics
# need. The views are gathered even where their check fails, and the target
# then fails after copying them.
HANDOFF := build/handoff
HANDOFF_FILES = $(LANE)/final/rtmr_lane.gds $(LANE)/views/rtmr_lane.lef $(LANE)/views/rtmr_lane_slow.lib \
	$(LANE)/views/rtmr_lane_typical.lib $(LANE)/views/rtmr_lane_fast.lib $(LANE_RESULTS)/6_final.v \
	$(LANE_RESULTS)/6_final.spef $(RTMR)/final/rtmr.gds $(HANDOFF_RTMR_RESULTS)/6_final.v $(HANDOFF_RTMR_RESULTS)/6_final.spef

handoff: final-lane views-lane final-rtmr
	$(MAKE) --no-print-directory views-rtmr
	$(call require,$@,$(HANDOFF_FILES))
	status=0; $(MAKE) --no-print-directory check-views || status=1; \
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && \
	cp $(LANE)/final/rtmr_lane.gds $(LANE)/views/rtmr_lane.lef $(LANE)/views/rtmr_lane_*.lib $(HANDOFF)/ && \
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/rtmr_lane.v && \
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/rtmr_lane.spef && \
	cat constraints/lane_func.sdc constraints/lane.sdc > $(HANDOFF)/rtmr_lane.sdc && \
	cp $(RTMR)/final/rtmr.gds $(RTMR_VIEWS) $(HANDOFF)/ && \
	cp $(HANDOFF_RTMR_RESULTS)/6_final.v $(HANDOFF)/rtmr.v && \
	cp $(HANDOFF_RTMR_RESULTS)/6_final.spef $(HANDOFF)/rtmr.spef && \
	cat constraints/rtmr_func.sdc constraints/rtmr.sdc > $(HANDOFF)/rtmr.sdc && \
	cp constraints/rtmr_shift.sdc $(HANDOFF)/rtmr_shift.sdc && \
	ls $(HANDOFF) && exit $$status
