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

.PHONY: synth-lane floorplan-lane place-lane cts-lane grt-lane route-lane final-lane views-lane \
	synth-rtmr floorplan-rtmr place-rtmr cts-rtmr grt-rtmr route-rtmr final-rtmr floorplan-check

FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
uppercase = $(shell echo $(1) | tr a-z A-Z)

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

# start utilization of the frozen outline
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(LANE)/utilization.txt: $(LANE)/synth/rtmr_lane.v flow/lane/outline.tcl flow/lane/config.mk
	tclsh flow/lane/outline.tcl $< flow/lane/config.mk $@ $(CELL_LEFS)
	cat $@

$(LANE_RESULTS)/1_synth.odb: $(LANE)/synth/rtmr_lane.v $(LANE)/flow.sdc flow/lane/config.mk $(LANE)/utilization.txt
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth/rtmr_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE)/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb flow/lane/pins.tcl flow/lane/floorplan.tcl \
		flow/lane/pdn.tcl flow/phy_quad_pins.tcl flow/scan_swap.tcl flow/guides.tcl flow/rtmr/geometry.tcl
	$(LANE_FLOW) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl
	$(LANE_FLOW) do-place

$(LANE)/reports/place_timing.txt: $(LANE_RESULTS)/3_place.odb flow/report_timing.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_ODB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_RESULTS)/3_place.sdc \
	$(call pnr_script,flow/report_timing.tcl,$@)
	sed -n '/^clock /,/^$$/p' $@

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb flow/lane/clock_tree.tcl flow/post_cts.tcl
	$(LANE_FLOW) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb flow/final.tcl
	$(LANE_FLOW) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_FLOW) do-gds

# the routed layout as the sign-off configuration names it
$(LANE)/final/rtmr_lane.def: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(LANE_RESULTS)/6_final.def $@

$(LANE)/final/rtmr_lane.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(LANE)/reports/final_timing.txt: $(LANE_RESULTS)/6_final.odb flow/report_stage.tcl
	$(call stage_report,$(LANE_RESULTS),6_final,6_final,extracted,$@,,$(LANE_SINKS))

# timing and clock figures of a stage at both corners
LANE_SINKS := transmit_pins {u_tx_serial.phy_tx_*/CLK} receive_pins {u_rx_capture.data_reg*/CLK u_rx_capture.status_reg*/CLK}

# $(call stage_report,results,stage,sdc,parasitics,report,views of a corner,sinks)
define stage_report
	mkdir -p $(dir $(5))
	REPORT_SLOW_LIBS="$(SLOW_LIBS) $(if $(6),$(call $(6),slow))" \
	REPORT_FAST_LIBS="$(FAST_LIBS) $(if $(6),$(call $(6),fast))" REPORT_ODB=$(1)/$(2).odb \
	REPORT_SDC=$(1)/$(3).sdc REPORT_PARASITICS=$(4) REPORT_FILE=$(5) REPORT_SINKS="$(7)" \
	$(call pnr_script,flow/report_stage.tcl,$(5))
	sed -n '/^corner check/,/^Startpoint/p' $(5) | grep -v '^Startpoint'
endef

$(LANE)/reports/cts_timing.txt: $(LANE_RESULTS)/4_cts.odb flow/report_stage.tcl
	$(call stage_report,$(LANE_RESULTS),4_cts,4_cts,placement,$@,,$(LANE_SINKS))

$(LANE)/reports/grt_timing.txt: $(LANE_RESULTS)/5_1_grt.odb flow/report_stage.tcl
	$(call stage_report,$(LANE_RESULTS),5_1_grt,5_1_grt,global_routing,$@,,$(LANE_SINKS))

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb

place-lane: $(LANE)/reports/place_timing.txt

cts-lane: $(LANE)/reports/cts_timing.txt

grt-lane: $(LANE)/reports/grt_timing.txt

route-lane: $(LANE_RESULTS)/5_route.odb

final-lane: $(LANE)/final/rtmr_lane.def $(LANE)/final/rtmr_lane.gds $(LANE)/reports/final_timing.txt

# views of the routed lane for the top, a LEF abstract and a timing view
# for each corner, each written in a session of its own
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
LANE_VIEWS := $(LANE)/views/rtmr_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/rtmr_lane_$(corner).lib)

views-lane: $(LANE_VIEWS)

$(LANE)/views/abstract.sdc: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(LANE_RESULTS)/6_final.sdc > $@

$(LANE)/views/rtmr_lane.lef: $(LANE_RESULTS)/6_final.odb flow/lane/abstract.tcl
	mkdir -p $(dir $@)
	ABSTRACT_ODB=$(LANE_RESULTS)/6_final.odb ABSTRACT_LEF=$@ \
	$(call pnr_script,flow/lane/abstract.tcl,$(LANE)/views/abstract_lef.log)

$(LANE)/views/rtmr_lane_%.lib: $(LANE_RESULTS)/6_final.odb $(LANE)/views/abstract.sdc flow/lane/abstract.tcl tools/timing.tcl \
		flow/view_arcs.tcl scripts/liberty_reader.tcl
	ABSTRACT_LIBS="$($(call uppercase,$*)_LIBS)" ABSTRACT_ODB=$(LANE_RESULTS)/6_final.odb \
	ABSTRACT_SDC=$(LANE)/views/abstract.sdc ABSTRACT_LIB=$@ \
	$(call pnr_script,flow/lane/abstract.tcl,$(LANE)/views/abstract_$*.log)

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

$(RTMR)/outline.txt: $(LANE)/views/rtmr_lane.lef flow/rtmr/outline.tcl flow/rtmr/geometry.tcl flow/rtmr/config.mk
	mkdir -p $(dir $@)
	tclsh flow/rtmr/outline.tcl $< $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef flow/rtmr/config.mk $@
	cat $@

$(RTMR_RESULTS)/1_synth.odb: $(RTMR)/synth/rtmr.v $(RTMR)/flow.sdc flow/rtmr/config.mk $(RTMR)/outline.txt
	mkdir -p $(RTMR_RESULTS)
	cp $(RTMR)/synth/rtmr.v $(RTMR_RESULTS)/1_2_yosys.v
	cp $(RTMR)/flow.sdc $(RTMR_RESULTS)/1_2_yosys.sdc
	$(RTMR_FLOW) do-1_synth

$(RTMR_RESULTS)/2_floorplan.odb: $(RTMR_RESULTS)/1_synth.odb flow/rtmr/pins.tcl flow/rtmr/macros.tcl \
		flow/rtmr/geometry.tcl flow/rtmr/pdn.tcl flow/rtmr/tapcell.tcl flow/phy_quad_pins.tcl flow/scan_swap.tcl \
		flow/rtmr/floorplan.tcl flow/guides.tcl
	$(RTMR_FLOW) do-floorplan

$(RTMR_RESULTS)/3_place.odb: $(RTMR_RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl
	$(RTMR_FLOW) do-place

$(RTMR)/reports/place_timing.txt: $(RTMR_RESULTS)/3_place.odb flow/report_timing.tcl
	mkdir -p $(dir $@)
	REPORT_LIBS="$(SLOW_LIBS) $(LANE)/views/rtmr_lane_slow.lib $(SRAM_VIEW)" REPORT_ODB=$(RTMR_RESULTS)/3_place.odb \
	REPORT_SDC=$(RTMR_RESULTS)/3_place.sdc $(call pnr_script,flow/report_timing.tcl,$@)
	sed -n '/^clock /,/^$$/p' $@

$(RTMR_RESULTS)/4_cts.odb: $(RTMR_RESULTS)/3_place.odb flow/rtmr/clock_tree.tcl flow/rtmr/post_cts.tcl \
		flow/rtmr/delay_line.tcl flow/post_cts.tcl flow/clock_arrival.tcl
	$(RTMR_FLOW) do-cts

$(RTMR_RESULTS)/5_1_grt.odb: $(RTMR_RESULTS)/4_cts.odb
	$(RTMR_FLOW) do-5_1_grt

$(RTMR_RESULTS)/5_route.odb: $(RTMR_RESULTS)/5_1_grt.odb flow/rtmr/clock_eco.tcl flow/rtmr/delay_line.tcl
	$(RTMR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RTMR_RESULTS)/6_final.odb: $(RTMR_RESULTS)/5_route.odb flow/final.tcl
	$(RTMR_FLOW) do-finish

$(RTMR_RESULTS)/6_final.gds: $(RTMR_RESULTS)/6_final.odb $(LANE)/final/rtmr_lane.gds
	$(RTMR_FLOW) do-gds

$(RTMR)/final/rtmr.def: $(RTMR_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(RTMR_RESULTS)/6_final.def $@

$(RTMR)/final/rtmr.gds: $(RTMR_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

RTMR_SINKS := lane_clock_pins {u_lane*/tx_clk} sram_clock_pins {*u_ram/rclk}
RTMR_VIEW_LIBS = $(LANE)/views/rtmr_lane_$(1).lib $(SRAM_VIEW)

$(RTMR)/reports/cts_timing.txt: $(RTMR_RESULTS)/4_cts.odb flow/report_stage.tcl
	$(call stage_report,$(RTMR_RESULTS),4_cts,4_cts,placement,$@,RTMR_VIEW_LIBS,$(RTMR_SINKS))

$(RTMR)/reports/grt_timing.txt: $(RTMR_RESULTS)/5_1_grt.odb flow/report_stage.tcl
	$(call stage_report,$(RTMR_RESULTS),5_1_grt,5_1_grt,global_routing,$@,RTMR_VIEW_LIBS,$(RTMR_SINKS))

$(RTMR)/reports/final_timing.txt: $(RTMR_RESULTS)/6_final.odb flow/report_stage.tcl
	$(call stage_report,$(RTMR_RESULTS),6_final,6_final,extracted,$@,RTMR_VIEW_LIBS,$(RTMR_SINKS))

floorplan-rtmr: $(RTMR_RESULTS)/2_floorplan.odb

place-rtmr: $(RTMR)/reports/place_timing.txt

cts-rtmr: $(RTMR)/reports/cts_timing.txt

grt-rtmr: $(RTMR)/reports/grt_timing.txt

route-rtmr: $(RTMR_RESULTS)/5_route.odb

final-rtmr: $(RTMR)/final/rtmr.def $(RTMR)/final/rtmr.gds $(RTMR)/reports/final_timing.txt

# pictures of the routed layouts
CELL_IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
IMAGES := $(LANE)/final/rtmr_lane.png $(RTMR)/final/rtmr.png

.PHONY: images

images: $(IMAGES)

$(LANE)/final/rtmr_lane.png: $(LANE)/final/rtmr_lane.def flow/image.tcl
	IMAGE_LEFS="$(CELL_IMAGE_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/image.tcl > $(LANE)/final/image.log 2>&1 || (tail -20 $(LANE)/final/image.log; false)

$(RTMR)/final/rtmr.png: $(RTMR)/final/rtmr.def $(LANE)/views/rtmr_lane.lef flow/image.tcl
	IMAGE_LEFS="$(CELL_IMAGE_LEFS) $(LANE)/views/rtmr_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef" \
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/image.tcl > $(RTMR)/final/image.log 2>&1 || (tail -20 $(RTMR)/final/image.log; false)

build/eco/final/rtmr.png: build/eco/final/rtmr.def $(LANE)/views/rtmr_lane.lef flow/image.tcl
	IMAGE_LEFS="$(CELL_IMAGE_LEFS) $(LANE)/views/rtmr_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef" \
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/image.tcl > build/eco/final/image.log 2>&1 || (tail -20 build/eco/final/image.log; false)

# the cells that the ECO added, in red over the rest of its placement
build/eco/final/rtmr_cells.png: build/eco/final/rtmr.def build/eco/reports/added.txt scripts/eco_cell_map.py \
		$(LANE)/views/rtmr_lane.lef
	python3 scripts/eco_cell_map.py --def $< --cells build/eco/reports/added.txt --out $@ \
		--lef $(CELL_IMAGE_LEFS) $(LANE)/views/rtmr_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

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

# checks beside sign-off
# CHECK_STAGE chooses what they judge: placed (the default) and routed take
# the flow's databases, and final takes the routed databases with the
# netlists and parasitics of the sign-off runs. A check builds nothing, and
# fails on a missing input.
include tools/checks.mk

.PHONY: check-all check-inputs check-flat check-clocks check-targets check-xprop check-dividers check-scan

CHECKS := build/checks
CHECK_STAGE ?= placed
CHECK_SEEDS ?= 1 2 3
STA_EXE ?= sta

check_libs = $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SRAM_VIEW)

CHECK_RTL = $(RTL)
CHECK_RTMR_SYNTH := $(RTMR)/synth/rtmr.v

ifeq ($(CHECK_STAGE),final)
CHECK_LANE_DB ?= $(LANE_RESULTS)/6_final.odb
CHECK_RTMR_DB ?= $(RTMR_RESULTS)/6_final.odb
CHECK_LANE_NETLIST ?= build/signoff/lane/layout/final.v
CHECK_RTMR_NETLIST ?= build/signoff/rtmr/layout/final.v
check_lane_spef ?= build/signoff/lane/parasitics/$(1).spef
check_rtmr_spef ?= build/signoff/rtmr/parasitics/$(1).spef
CHECK_PARASITICS := extracted by sign-off
CHECK_CLOCKS := propagated
else ifeq ($(CHECK_STAGE),routed)
CHECK_LANE_DB ?= $(LANE_RESULTS)/6_final.odb
CHECK_RTMR_DB ?= $(RTMR_RESULTS)/6_final.odb
CHECK_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
CHECK_RTMR_NETLIST ?= $(RTMR_RESULTS)/6_final.v
check_lane_spef ?= $(LANE_RESULTS)/6_final.spef
check_rtmr_spef ?= $(RTMR_RESULTS)/6_final.spef
CHECK_PARASITICS := extracted by the flow, one set for both corners
CHECK_CLOCKS := propagated
else ifeq ($(CHECK_STAGE),placed)
CHECK_LANE_DB ?= $(LANE_RESULTS)/3_place.odb
CHECK_RTMR_DB ?= $(RTMR_RESULTS)/3_place.odb
CHECK_LANE_NETLIST ?= $(CHECKS)/placed/rtmr_lane.v
CHECK_RTMR_NETLIST ?= $(CHECKS)/placed/rtmr.v
check_lane_spef ?= $(CHECKS)/placed/rtmr_lane.spef
check_rtmr_spef ?= $(CHECKS)/placed/rtmr.spef
CHECK_PARASITICS := estimated from placement, not extracted
CHECK_CLOCKS := ideal
else
$(error CHECK_STAGE is placed, routed or final)
endif
CHECK_LANE_FLOORPLAN ?= $(LANE_RESULTS)/2_floorplan.odb

# constraints of each mode, as the sign-off configurations give them
CHECK_TOP_SDC_func := constraints/rtmr_func.sdc constraints/rtmr.sdc
CHECK_TOP_SDC_shift := constraints/rtmr_shift.sdc
CHECK_LANE_SDC_func := constraints/lane_func.sdc constraints/lane.sdc
CHECK_LANE_SDC_shift := constraints/lane_shift.sdc

# $(call require,check,files): a missing input fails the check
define require
	@for file in $(2); do test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

# $(call sections,report,parts): the parts' reports in one, with each missing part named
define sections
	@for part in $(2); do \
		if [ -s $$part ]; then cat $$part; else echo "missing: $$part, see the log beside it"; fi; echo; \
	done > $(1)
	@cat $(1)
endef

# $(call verdict,check,report,parts)
define verdict
	@passed=$$(grep -c '^PASS ' $(2)); \
	if [ "$$passed" -eq $(3) ]; then echo "PASS $(1)"; else echo "FAIL $(1): $$passed of $(3) parts passed"; exit 1; fi
endef

# The kit's cell models come in RVT only, so a simulated netlist names each
# cell by its RVT twin, which has the same function: $(call rvt_copy,netlist,copy)
define rvt_copy
	mkdir -p $(dir $(2))
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

check-all: check-targets check-xprop check-scan check-dividers check-flat check-clocks

check-inputs:
	$(call require,$@,$(CHECK_LANE_DB) $(CHECK_RTMR_DB))
ifeq ($(CHECK_STAGE),placed)
	mkdir -p $(CHECKS)/placed
	@echo "netlists and estimated parasitics from $(CHECK_LANE_DB) and $(CHECK_RTMR_DB)"
	@NETLIST_LIBS="$(call check_libs,SS)" NETLIST_ODB=$(CHECK_LANE_DB) NETLIST_VERILOG=$(CHECKS)/placed/rtmr_lane.v NETLIST_SPEF=$(CHECKS)/placed/rtmr_lane.spef \
	$(call pnr_script,scripts/write_netlist.tcl,$(CHECKS)/placed/rtmr_lane.log)
	@NETLIST_LIBS="$(call check_libs,SS) $(LANE)/views/rtmr_lane_slow.lib" NETLIST_ODB=$(CHECK_RTMR_DB) NETLIST_VERILOG=$(CHECKS)/placed/rtmr.v NETLIST_SPEF=$(CHECKS)/placed/rtmr.spef \
	$(call pnr_script,scripts/write_netlist.tcl,$(CHECKS)/placed/rtmr.log)
endif
	$(call require,$@,$(CHECK_LANE_NETLIST) $(CHECK_RTMR_NETLIST) $(foreach corner,SS FF,$(call check_lane_spef,$(corner)) $(call check_rtmr_spef,$(corner))))

# flat timing: one session for each mode and corner, side by side
# CHECK_JOINED_SPEF_SS or _FF names a joined file (as scripts/flat_spef.py
# writes it) that a corner's sessions read in place of joining both levels
flat_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SLOW_CORNER=SS CHECK_LIBS="$(call check_libs,$(2))" \
	CHECK_TOP=rtmr CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_RTMR_NETLIST) \
	CHECK_LANE_SPEF=$(call check_lane_spef,$(2)) CHECK_TOP_SPEF=$(call check_rtmr_spef,$(2)) \
	CHECK_JOINED_SPEF=$(CHECK_JOINED_SPEF_$(2)) \
	CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_CLOCKS=$(CHECK_CLOCKS) \
	CHECK_TOP_SDC="$(CHECK_TOP_SDC_$(1))" CHECK_LANE_SDC="$(CHECK_LANE_SDC_$(1))" \
	CHECK_WORK=$(CHECKS)/flat CHECK_REPORT=$(CHECKS)/flat/$(1)_$(2).txt \
	timeout 900 $(STA_EXE) -no_init -exit scripts/check_flat.tcl > $(CHECKS)/flat/$(1)_$(2).log 2>&1

check-flat: check-inputs
	rm -rf $(CHECKS)/flat
	mkdir -p $(CHECKS)/flat
	@echo "flat timing in $(STA_EXE), func and shift at SS and FF, logs in $(CHECKS)/flat"
	-@$(call flat_session,func,SS) & $(call flat_session,func,FF) & \
	$(call flat_session,shift,SS) & $(call flat_session,shift,FF) & wait
	$(call sections,$(CHECKS)/flat/report.txt,$(foreach run,func_SS func_FF shift_SS shift_FF,$(CHECKS)/flat/$(run).txt))
	$(call verdict,$@,$(CHECKS)/flat/report.txt,4)

# clock tree: the lane alone and the flat design, at each corner
clock_session = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_SLOW_CORNER=SS CHECK_MODE=func CHECK_LIBS="$(call check_libs,$(2))" \
	CHECK_TOP=rtmr CHECK_LANE=rtmr_lane CHECK_LANE_NETLIST=$(CHECK_LANE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_RTMR_NETLIST) \
	CHECK_LANE_SPEF=$(call check_lane_spef,$(2)) CHECK_TOP_SPEF=$(call check_rtmr_spef,$(2)) \
	CHECK_PARASITICS="$(CHECK_PARASITICS)" CHECK_CLOCKS=propagated \
	CHECK_TOP_SDC="$(CHECK_TOP_SDC_func)" CHECK_LANE_SDC="$(CHECK_LANE_SDC_func)" \
	CHECK_WORK=$(CHECKS)/clocks CHECK_REPORT=$(CHECKS)/clocks/$(1)_$(2).txt \
	timeout 900 $(STA_EXE) -no_init -exit scripts/check_clocks.tcl > $(CHECKS)/clocks/$(1)_$(2).log 2>&1

check-clocks: check-inputs
	rm -rf $(CHECKS)/clocks
	mkdir -p $(CHECKS)/clocks
	@echo "clock latencies in $(STA_EXE), the lane and the flat design at SS and FF, logs in $(CHECKS)/clocks"
	-@$(call clock_session,lane,SS) & $(call clock_session,lane,FF) & \
	$(call clock_session,flat,SS) & $(call clock_session,flat,FF) & wait
	$(call sections,$(CHECKS)/clocks/report.txt,$(foreach run,lane_SS lane_FF flat_SS flat_FF,$(CHECKS)/clocks/$(run).txt))
	$(call verdict,$@,$(CHECKS)/clocks/report.txt,4)

# channels, SLVT share and utilization, from the layout databases
target_session = TARGET_NAME=$(1) TARGET_DB=$(2) TARGET_START=$(3) TARGET_CHANNELS=$(4) \
	TARGET_REPORT=$(CHECKS)/targets/$(1).txt $(call pnr_script,scripts/check_targets.tcl,$(CHECKS)/targets/$(1).log)

check-targets:
	$(call require,$@,$(CHECK_LANE_FLOORPLAN) $(CHECK_LANE_DB) $(CHECK_RTMR_DB))
	rm -rf $(CHECKS)/targets
	mkdir -p $(CHECKS)/targets
	-$(call target_session,lane_start,$(CHECK_LANE_FLOORPLAN),1,0)
	-$(call target_session,lane,$(CHECK_LANE_DB),0,0)
	-$(call target_session,rtmr,$(CHECK_RTMR_DB),0,1)
	$(call sections,$(CHECKS)/targets/report.txt,$(foreach part,lane_start lane rtmr,$(CHECKS)/targets/$(part).txt))
	$(call verdict,$@,$(CHECKS)/targets/report.txt,3)

# four-state reset simulation of the RTL top
check-xprop:
	rm -rf $(CHECKS)/xprop
	$(call sim_files,$(CHECKS)/xprop/files.f,$(CHECK_RTL) sim/fakeregfile_32x46.v tests/netlist/xprop_tb.sv,tests/netlist)
	-$(call simulate,$(CHECKS)/xprop/files.f,xprop_tb,1,$(CHECKS)/xprop/run.log)
	@grep -v '^ *Time:' $(CHECKS)/xprop/run.log | tail -12 > $(CHECKS)/xprop/report.txt
	@cat $(CHECKS)/xprop/report.txt
	$(call verdict,$@,$(CHECKS)/xprop/report.txt,1)

# dividers in phase, on the synthesized netlists and on those of the stage,
# each from random start states drawn from the seeds
divider_netlists_synth = $(CHECK_RTMR_SYNTH) $(LANE)/synth/rtmr_lane.v
divider_netlists_stage = $(CHECK_RTMR_NETLIST) $(CHECK_LANE_NETLIST)

define divider_runs
	$(call rvt_copy,$(word 1,$(divider_netlists_$(1))),$(CHECKS)/dividers/$(1)/rtmr.v)
	$(call rvt_copy,$(word 2,$(divider_netlists_$(1))),$(CHECKS)/dividers/$(1)/rtmr_lane.v)
	$(call sim_files,$(CHECKS)/dividers/$(1)/files.f,$(CHECKS)/dividers/$(1)/rtmr.v $(CHECKS)/dividers/$(1)/rtmr_lane.v \
		sim/fakeregfile_32x46.v tests/netlist/dividers_tb.sv,tests/netlist)
	-for seed in $(CHECK_SEEDS); do \
		$(call simulate_netlist_random,$(CHECKS)/dividers/$(1)/files.f,dividers_tb,$$seed,$(CHECKS)/dividers/$(1)/seed$$seed.log,rtmr rtmr_lane); \
	done
endef

check-dividers: check-inputs
	$(call require,$@,$(divider_netlists_synth))
	rm -rf $(CHECKS)/dividers
	$(call divider_runs,synth)
	$(call divider_runs,stage)
	@for log in $(foreach set,synth stage,$(foreach seed,$(CHECK_SEEDS),$(CHECKS)/dividers/$(set)/seed$(seed).log)); do \
		echo "$$log"; grep -m4 '^ERROR' $$log | cut -c1-160; grep -E '^(release|after|in U3|PASS|FAIL)' $$log; echo; \
	done > $(CHECKS)/dividers/report.txt
	@cat $(CHECKS)/dividers/report.txt
	$(call verdict,$@,$(CHECKS)/dividers/report.txt,$(words $(CHECK_SEEDS) $(CHECK_SEEDS)))

# scan shift through every chain of the stage's netlists
check-scan: check-inputs
	rm -rf $(CHECKS)/scan
	$(call rvt_copy,$(CHECK_RTMR_NETLIST),$(CHECKS)/scan/rtmr.v)
	$(call rvt_copy,$(CHECK_LANE_NETLIST),$(CHECKS)/scan/rtmr_lane.v)
	@echo "scan chains traced in $(STA_EXE), $(CHECKS)/scan/trace.log"
	-@TRACE_LIBS="$(call check_libs,SS)" TRACE_NETLISTS="$(CHECKS)/scan/rtmr_lane.v $(CHECKS)/scan/rtmr.v" TRACE_TOP=rtmr \
	TRACE_REPORT=$(CHECKS)/scan/chains.txt TRACE_PLUSARGS=$(CHECKS)/scan/chains.f \
	timeout 600 $(STA_EXE) -no_init -exit scripts/trace_scan.tcl > $(CHECKS)/scan/trace.log 2>&1
	$(call sim_files,$(CHECKS)/scan/files.f,$(CHECKS)/scan/rtmr.v $(CHECKS)/scan/rtmr_lane.v \
		sim/fakeregfile_32x46.v tests/netlist/scan_tb.sv,)
	-test -s $(CHECKS)/scan/chains.f && \
	$(call simulate_netlist,$(CHECKS)/scan/files.f,scan_tb,1,$(CHECKS)/scan/run.log,-f $(CHECKS)/scan/chains.f)
	@{ cat $(CHECKS)/scan/chains.txt; echo; grep -v '^ *Time:' $(CHECKS)/scan/run.log | grep -vE '^(\[|.*warning:)' | tail -14; } \
		> $(CHECKS)/scan/report.txt 2>&1 || true
	@cat $(CHECKS)/scan/report.txt
	$(call verdict,$@,$(CHECKS)/scan/report.txt,2)

# A copy of the capture with one mutant's change against the capture, by
# model checking from both resets, where the equivalence check found no
# relation between the registers. PROVE_UNIT=rtmr_rx_front_miter adds the
# aligner behind both.
# make prove-capture-mutant MUTANT=18 MUTANT_RTL=folder
PROVE_UNIT ?= rtmr_rx_capture_miter
PROVE_BUDGET ?= 600
PROVE_MUTANT = build/prove/mutant$(MUTANT)
PROVE_SOURCES := rtl/rtmr_rx_capture.v rtl/rtmr_rx_align.v rtl/rtmr_rx_symbol_step.v rtl/rtmr_dec_8b10b.v \
	rtl/rtmr_scramble_10g.v rtl/rtmr_scramble_5g.v

.PHONY: prove-capture-mutant

prove-capture-mutant:
	rm -rf $(PROVE_MUTANT)
	mkdir -p $(PROVE_MUTANT)
	cp tests/equiv/$(PROVE_UNIT).sv tests/equiv/$(PROVE_UNIT).sby $(PROVE_SOURCES) $(PROVE_MUTANT)/
	sed 's/^module rtmr_rx_capture (/module rtmr_rx_capture_mutant (/' $(MUTANT_RTL)/rtmr_rx_capture.v > $(PROVE_MUTANT)/rtmr_rx_capture_mutant.v
	cd $(PROVE_MUTANT) && timeout $(PROVE_BUDGET) sby -f $(PROVE_UNIT).sby > sby.log 2>&1; status=$$?; tail -3 sby.log; exit $$status

# make prove-front-mutant MUTANT=18 MUTANT_RTL=folder
# The receive front end of the RTL and of the copy, both clocks free, compared
# by sequential equivalence from a start of zeros. The checker returns 0 either
# way, so only its verdict line passes.
PROVE_FRONT = build/prove/front$(MUTANT)
FRONT_SOURCES := tests/equiv/rtmr_rx_front_shown.v tests/equiv/rtmr_rx_front.v tests/equiv/rtmr_icg_latch.v \
	rtl/rtmr_lane_clkgen.v rtl/rtmr_clock_gate.v rtl/rtmr_sync.v rtl/rtmr_reset_sync.v rtl/rtmr_rx_align.v \
	rtl/rtmr_rx_symbol_step.v rtl/rtmr_dec_8b10b.v rtl/rtmr_scramble_10g.v rtl/rtmr_scramble_5g.v
FRONT_AIGER = read_verilog -sv $(1) $(FRONT_SOURCES); hierarchy -check -top rtmr_rx_front_shown; proc; flatten; \
	opt_clean; memory; opt; clk2fflogic; opt; setundef -undriven -zero; setundef -init -zero; dffunmap; techmap; opt; \
	aigmap; opt_clean; write_aiger -zinit $(2)

.PHONY: prove-front-mutant

prove-front-mutant:
	rm -rf $(PROVE_FRONT)
	mkdir -p $(PROVE_FRONT)
	yosys -q -l $(PROVE_FRONT)/golden.log -p '$(call FRONT_AIGER,rtl/rtmr_rx_capture.v,$(PROVE_FRONT)/golden.aig)' > /dev/null
	yosys -q -l $(PROVE_FRONT)/mutant.log -p '$(call FRONT_AIGER,$(MUTANT_RTL)/rtmr_rx_capture.v,$(PROVE_FRONT)/mutant.aig)' > /dev/null
	timeout $(PROVE_BUDGET) yosys-abc -c 'dsec -v $(PROVE_FRONT)/golden.aig $(PROVE_FRONT)/mutant.aig' > $(PROVE_FRONT)/dsec.log 2>&1 || true
	tail -1 $(PROVE_FRONT)/dsec.log
	grep -q '^Networks are equivalent' $(PROVE_FRONT)/dsec.log

include tools/equiv.mk
include eco.mk
include ci.mk
include handoff.mk
include sweep.mk
