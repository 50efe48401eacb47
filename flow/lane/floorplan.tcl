source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/guides.tcl
source $::env(FLOW_DIR)/phy_quad_pins.tcl

set block [ord::get_db_block]
set offsets [phy_quad::lane_offsets]

# west and east ends of a PHY pin group, 3 um beyond its outer pins
proc group_span {offsets first last} {
    set west [lindex [lsearch -inline -index 0 -exact $offsets $first] 1]
    set east [lindex [lsearch -inline -index 0 -exact $offsets $last] 1]
    return [list [expr {$west - 3.0}] [expr {$east + 3.0}]]
}

# Serializer and transmit pin registers along the south edge, below the
# transmit pins, so that the one-cycle tx_clk stage at the pins stays short.
lassign [group_span $offsets {phy_tx_data[0]} {phy_tx_ctrl[3]}] west east
guide_cells $block transmit_pins [list $west 0.0 $east 2.16] {u_tx_serial.*}

# receive pin registers below the receive pins
lassign [group_span $offsets rx_rst_n {phy_rx_data[7]}] west east
guide_cells $block receive_pins [list $west 0.0 $east 1.62] {u_rx_capture.data_reg* u_rx_capture.status_reg*}
