# PHY quad pin map, one lane's group along the south edge from west to east.
# Each pin's centre lies at its start plus its index times the pitch, in um
# from the west edge of the lane's slot, and lane i's slot is the i-th from
# the west. Lane ports are named as at the lane, top ports as phy<i>_*,
# rx_clk<i> and rx_rst_n<i>.
namespace eval phy_quad {
    variable pitch 1.2

    variable receive_start 9.6
    variable receive_pins {
        rx_rst_n
        phy_rx_status[0] phy_rx_status[1] phy_rx_status[2]
        rx_clk
        phy_rx_data[0] phy_rx_data[1] phy_rx_data[2] phy_rx_data[3]
        phy_rx_data[4] phy_rx_data[5] phy_rx_data[6] phy_rx_data[7]
    }

    variable transmit_start 43.2
    variable transmit_pins {
        phy_tx_data[0] phy_tx_data[1] phy_tx_data[2] phy_tx_data[3]
        phy_tx_data[4] phy_tx_data[5] phy_tx_data[6] phy_tx_data[7]
        phy_tx_ctrl[0] phy_tx_ctrl[1] phy_tx_ctrl[2] phy_tx_ctrl[3]
    }

    # {lane_port offset_um} for every pin of one lane, west to east
    proc lane_offsets {} {
        variable pitch
        variable receive_start
        variable receive_pins
        variable transmit_start
        variable transmit_pins
        set offsets {}
        foreach start [list $receive_start $transmit_start] pins [list $receive_pins $transmit_pins] {
            set index 0
            foreach pin $pins {
                lappend offsets [list $pin [expr {$start + $index * $pitch}]]
                incr index
            }
        }
        return $offsets
    }

    # top port of lane i for a lane port
    proc top_port {lane pin} {
        switch -glob -- $pin {
            rx_clk - rx_rst_n { return $pin$lane }
            phy_* { return phy$lane[string range $pin 3 end] }
        }
        error "phy_quad: $pin is no PHY pin"
    }
}
