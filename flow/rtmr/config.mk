export DESIGN_NAME = rtmr
export DESIGN_NICKNAME = rtmr
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT)/flow

# synthesis result and constraints, made by the project's Makefile
export VERILOG_FILES = $(PROJECT)/build/rtmr/synth/rtmr.v
export SDC_FILE = $(PROJECT)/build/rtmr/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)

# libraries: RVT first, LVT where timing needs it; the lanes by their
# routed views of each corner and the SRAM by its typical view without
# power tables, at both corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PROJECT)/build/rtmr_lane/views/rtmr_lane.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PROJECT)/build/rtmr_lane/views/rtmr_lane_slow.lib \
	$(PROJECT)/build/rtmr/views/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT)/build/rtmr_lane/views/rtmr_lane_fast.lib \
	$(PROJECT)/build/rtmr/views/fakeregfile_32x46.lib

# floorplan: the outline was derived from the lanes' and the SRAM's
# abstracts and is frozen since the RTL freeze; the outline script checks
# that the abstracts still give it
export DIE_AREA = 0 0 325.188 63.450
export CORE_AREA = 0.054 0.270 325.134 63.180
export FOOTPRINT_TCL = $(FLOW_DIR)/rtmr/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rtmr/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rtmr/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOW_DIR)/rtmr/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/rtmr/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS = tx_clk {8 9}

# Clock tree: SRAM clocks hung on the register tree after it is built, and
# delay lines that put the lanes' transmit pin registers inside the PHY's
# 575 to 595 ps window at the slow corner, and the top's registers,
# which stand in for the PHY's capture clock, a little after them. Those
# 12 ps are what the top's clock tree, with its derates, takes from the PHY
# outputs' setup over the lane's own check, and a little more. The
# constraints are then read again on the built tree before repair.
export PRE_CTS_TCL = $(FLOW_DIR)/rtmr/clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
# The routed lines are set on OpenRCX's parasitics, as sign-off reads
# them, at the middle of the PHY's 575 to 595 ps window.
export EXTRACTION_EXE = openroad
export TX_CLOCK_ARRIVAL = 585
export TX_TOP_OFFSET = 12
# The clock generator's free-running registers are tx_clk sinks under the
# 595 ps limit, and the top's constraints take their mean for the PHY's
# capture clock. Their own branch is sized to put the latest of them
# 6 ps after the lanes' registers as the line counts them, but no later
# than 8 ps short of the limit, which covers the reroute and repair after
# the tuning (derived in the floorplan and clocking document, Clock tree).
export TX_FREE_OFFSET = 6
export TX_INSERTION_LIMIT = 595
export TX_FREE_MARGIN = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/rtmr/post_cts.tcl
# the lanes' scan inputs read about 8 ps less hold at FF in sign-off than
# in the flow, and a margin of 10 ps left 1.8 ps there
export HOLD_SLACK_MARGIN = 20

# routing, with more of M6 for the lane buses over the SRAMs, and the
# delay lines set again on the routed clock tree
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/rtmr/fastroute.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rtmr/clock_eco.tcl

# final database without the placement guides
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# layout stream: the lanes from their own GDS; the SRAM has no layout
export ADDITIONAL_GDS = $(PROJECT)/build/rtmr_lane/final/rtmr_lane.gds
export GDS_ALLOW_EMPTY = fake.*
