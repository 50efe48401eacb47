export DESIGN_NAME = rtmr
export DESIGN_NICKNAME = rtmr
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT)/flow

# synthesis result and constraints, made by the project's Makefile
export VERILOG_FILES = $(PROJECT)/build/rtmr/synth/rtmr.v
export SDC_FILE = $(PROJECT)/build/rtmr/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)

# libraries: slow corner, RVT first, LVT where timing needs it; the lanes
# by their placed views and the SRAM by its view without power tables
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PROJECT)/build/rtmr_lane/views/rtmr_lane.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PROJECT)/build/rtmr_lane/views/rtmr_lane_slow.lib \
	$(PROJECT)/build/rtmr/views/fakeregfile_32x46.lib

# floorplan: four lanes of 66.42 by 33.21 um with channels of 8.1 um and
# margins of 4.32 um give 298.62 um. Rows of 2.16 um for the PHY port
# buffers, 2.16 um of halo, the lanes, 2.16 um, an upright SRAM of 16.8 um
# and 3.18 um give 59.67 um (221 rows). As in the lanes, the core stops
# one site short of the west and east edges.
export DIE_AREA = 0 0 298.62 59.67
export CORE_AREA = 0.054 0 298.566 59.67
export FOOTPRINT_TCL = $(FLOW_DIR)/rtmr/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rtmr/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOW_DIR)/rtmr/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/rtmr/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = tx_clk {8 9}

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
