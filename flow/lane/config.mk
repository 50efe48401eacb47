export DESIGN_NAME = rtmr_lane
export DESIGN_NICKNAME = rtmr_lane
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT)/flow

# synthesis result and constraints, made by the project's Makefile
export VERILOG_FILES = $(PROJECT)/build/rtmr_lane/synth/rtmr_lane.v
export SDC_FILE = $(PROJECT)/build/rtmr_lane/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)

# libraries: RVT first, LVT where timing needs it; synthesis reads the
# slow corner and layout repairs at the slow and the fast corner
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: the outline was derived from the synthesized area at 57% and
# is frozen since the RTL freeze; the outline script checks the start
# utilization against it
export DIE_AREA = 0 0 72.900 36.450
export CORE_AREA = 0.054 0.270 72.846 36.180
export FOOTPRINT_TCL = $(FLOW_DIR)/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lane/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/lane/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export INPUT_BUFFERS_AT_PINS = 1
export SCAN_CHAINS = tx_clk 0 rx_clk 1

# clock tree, with the clock gates placed at their pins and BUFx12-class
# buffers; the constraints are read again on the built tree before repair
export PRE_CTS_TCL = $(FLOW_DIR)/lane/clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# final database without the placement guides
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
