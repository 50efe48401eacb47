export DESIGN_NAME = rtmr_lane
export DESIGN_NICKNAME = rtmr_lane
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT)/flow

# synthesis result and constraints, made by the project's Makefile
export VERILOG_FILES = $(PROJECT)/build/rtmr_lane/synth/rtmr_lane.v
export SDC_FILE = $(PROJECT)/build/rtmr_lane/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)

# libraries: slow corner, RVT first, LVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# floorplan: a 2:1 outline at 57% of the synthesized area with scan
# flip-flops (1,262 um2), 123 rows of 1,228 sites. The core stops one site
# short of the west and east edges, so that the cell rails end inside the
# outline and only the M6 straps become supply pins.
export DIE_AREA = 0 0 66.42 33.21
export CORE_AREA = 0.054 0 66.366 33.21
export FOOTPRINT_TCL = $(FLOW_DIR)/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lane/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/lane/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = tx_clk 0 rx_clk 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
