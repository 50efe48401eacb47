include tools/flow.mk

PROJECT := $(CURDIR)
export PROJECT

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Flip-flops without a scan twin (DFFHQx4, falling edge) and the smallest
# cells stay out of synthesis and layout. Scan cells come in after the
# floorplan, and clock gates only where the RTL instantiates them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* ICG* SDF*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* ICG*

RTL := $(wildcard rtl/*.v)

.PHONY: synth-lane floorplan-lane place-lane views-lane synth-rtmr floorplan-rtmr place-rtmr floorplan-check

# lane partition
LANE := build/rtmr_lane
LANE_RESULTS := $(LANE)/results/asap7/rtmr_lane/base
LANE_RTL := $(filter-out rtl/rtmr.v,$(RTL))
LANE_SDC := constraints/lane.sdc constraints/lane_flow.sdc
LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/lane/config.mk WORK_HOME=$(PROJECT)/$(LANE) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(ORFS_TOOLS)

synth-lane: $(LANE)/synth/rtmr_lane.v

$(LANE)/flow.sdc: $(LANE_SDC)
	mkdir -p $(LANE)
	cat $(LANE_SDC) > $@

$(LANE)/synth/rtmr_lane.v: $(LANE_RTL) $(LANE)/flow.sdc tools/synth.tcl
	$(call synthesize,rtmr_lane,$@,$(LANE_RTL),$(LANE)/flow.sdc,$(SLOW_LIBS),$(DONT_USE),)

$(LANE_RESULTS)/1_synth.odb: $(LANE)/synth/rtmr_lane.v $(LANE)/flow.sdc flow/lane/config.mk
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth/rtmr_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE)/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb flow/lane/pins.tcl flow/lane/floorplan.tcl \
		flow/lane/pdn.tcl flow/phy_quad_pins.tcl flow/scan_swap.tcl
	$(LANE_FLOW) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(LANE_FLOW) do-place

$(LANE)/reports/place_timing.txt: $(LANE_RESULTS)/3_place.odb flow/report_timing.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_ODB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_RESULTS)/3_place.sdc \
	$(call pnr_script,flow/report_timing.tcl,$@)
	sed -n '/^clock /,/^$$/p' $@

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb

place-lane: $(LANE)/reports/place_timing.txt

# views of the placed lane for the top, slow corner only
LANE_VIEWS := $(LANE)/views/rtmr_lane.lef $(LANE)/views/rtmr_lane_slow.lib

views-lane: $(LANE_VIEWS)

$(LANE_VIEWS) &: $(LANE_RESULTS)/3_place.odb flow/lane/abstract.tcl
	mkdir -p $(LANE)/views
	grep -v set_driving_cell $(LANE_RESULTS)/3_place.sdc > $(LANE)/views/abstract.sdc
	ABSTRACT_LIBS="$(SLOW_LIBS)" ABSTRACT_ODB=$(LANE_RESULTS)/3_place.odb ABSTRACT_SDC=$(LANE)/views/abstract.sdc \
	ABSTRACT_LIB=$(LANE)/views/rtmr_lane_slow.lib ABSTRACT_LEF=$(LANE)/views/rtmr_lane.lef \
	$(call pnr_script,flow/lane/abstract.tcl,$(LANE)/views/abstract.log)

# top
RTMR := build/rtmr
RTMR_RESULTS := $(RTMR)/results/asap7/rtmr/base
RTMR_RTL := $(filter-out rtl/rtmr_lane.v,$(RTL))
RTMR_SDC := constraints/rtmr.sdc constraints/rtmr_flow.sdc
SRAM_VIEW := $(RTMR)/views/fakeregfile_32x46.lib
RTMR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/rtmr/config.mk WORK_HOME=$(PROJECT)/$(RTMR) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(ORFS_TOOLS)

synth-rtmr: $(RTMR)/synth/rtmr.v

$(SRAM_VIEW): $(LIB_DIR)/fakeregfile_32x46.lib flow/sram_view.tcl
	mkdir -p $(dir $@)
	tclsh flow/sram_view.tcl $< $@

$(RTMR)/flow.sdc: $(RTMR_SDC)
	mkdir -p $(RTMR)
	cat $(RTMR_SDC) > $@

$(RTMR)/synth/rtmr.v: $(RTMR_RTL) $(RTMR)/flow.sdc tools/synth.tcl $(LANE_VIEWS) $(SRAM_VIEW)
	$(call synthesize,rtmr,$@,$(RTMR_RTL),$(RTMR)/flow.sdc,$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW),$(DONT_USE),)

$(RTMR_RESULTS)/1_synth.odb: $(RTMR)/synth/rtmr.v $(RTMR)/flow.sdc flow/rtmr/config.mk
	mkdir -p $(RTMR_RESULTS)
	cp $(RTMR)/synth/rtmr.v $(RTMR_RESULTS)/1_2_yosys.v
	cp $(RTMR)/flow.sdc $(RTMR_RESULTS)/1_2_yosys.sdc
	$(RTMR_FLOW) do-1_synth

$(RTMR_RESULTS)/2_floorplan.odb: $(RTMR_RESULTS)/1_synth.odb flow/rtmr/pins.tcl flow/rtmr/macros.tcl \
		flow/rtmr/geometry.tcl flow/rtmr/pdn.tcl flow/rtmr/tapcell.tcl flow/phy_quad_pins.tcl flow/scan_swap.tcl
	$(RTMR_FLOW) do-floorplan

$(RTMR_RESULTS)/3_place.odb: $(RTMR_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(RTMR_FLOW) do-place

$(RTMR)/reports/place_timing.txt: $(RTMR_RESULTS)/3_place.odb flow/report_timing.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW)" REPORT_ODB=$(RTMR_RESULTS)/3_place.odb \
	REPORT_SDC=$(RTMR_RESULTS)/3_place.sdc $(call pnr_script,flow/report_timing.tcl,$@)
	sed -n '/^clock /,/^$$/p' $@

floorplan-rtmr: $(RTMR_RESULTS)/2_floorplan.odb

place-rtmr: $(RTMR)/reports/place_timing.txt

# floorplan and scan targets, on the floorplan and the placed database of each level
.PHONY: floorplan-check-lane floorplan-check-rtmr

floorplan-check: floorplan-check-lane floorplan-check-rtmr

floorplan-check-lane: $(LANE_RESULTS)/3_place.odb scripts/check_floorplan.tcl
	mkdir -p $(LANE)/reports
	CHECK_LEVEL=lane CHECK_CONFIG=flow/lane/config.mk FLOW_DIR=flow CHECK_FLOORPLAN=$(LANE_RESULTS)/2_floorplan.odb \
	$(call pnr_script,scripts/check_floorplan.tcl,$(LANE)/reports/floorplan_check.txt)
	CHECK_LEVEL=lane CHECK_CONFIG=flow/lane/config.mk FLOW_DIR=flow CHECK_PLACED=$(LANE_RESULTS)/3_place.odb \
	$(call pnr_script,scripts/check_floorplan.tcl,$(LANE)/reports/placement_check.txt)
	grep -hE '^(pass|FAIL|note)' $(LANE)/reports/floorplan_check.txt $(LANE)/reports/placement_check.txt

floorplan-check-rtmr: $(RTMR_RESULTS)/3_place.odb scripts/check_floorplan.tcl
	mkdir -p $(RTMR)/reports
	CHECK_LEVEL=rtmr CHECK_CONFIG=flow/rtmr/config.mk FLOW_DIR=flow CHECK_FLOORPLAN=$(RTMR_RESULTS)/2_floorplan.odb \
	$(call pnr_script,scripts/check_floorplan.tcl,$(RTMR)/reports/floorplan_check.txt)
	CHECK_LEVEL=rtmr CHECK_CONFIG=flow/rtmr/config.mk FLOW_DIR=flow CHECK_PLACED=$(RTMR_RESULTS)/3_place.odb \
	$(call pnr_script,scripts/check_floorplan.tcl,$(RTMR)/reports/placement_check.txt)
	grep -hE '^(pass|FAIL|note)' $(RTMR)/reports/floorplan_check.txt $(RTMR)/reports/placement_check.txt
