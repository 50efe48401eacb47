# PHY quad pin map, one lane's group along the south edge from west to east.
# The receive group is centred a quarter of the lane's width from its west
# edge and the transmit group three quarters, each under its own path, and
# each starts on a whole multiple of the pitch. Each pin's centre lies at
# its group's start plus its index times the pitch, in um from the west edge
# of the lane's slot, and lane i's slot is the i-th from the west. Lane
# ports are named as at the lane, top ports as phy<i>_*, rx_clk<i> and
# rx_rst_n<i>.
namespace eval phy_quad {
    variable pitch 1.2

    variable receive_pins {
        rx_rst_n
        phy_rx_status[0] phy_rx_status[1] phy_rx_status[2]
        rx_clk
        phy_rx_data[0] phy_rx_data[1] phy_rx_data[2] phy_rx_data[3]
        phy_rx_data[4] phy_rx_data[5] phy_rx_data[6] phy_rx_data[7]
    }

    variable transmit_pins {
        phy_tx_data[0] phy_tx_data[1] phy_tx_data[2] phy_tx_data[3]
        phy_tx_data[4] phy_tx_data[5] phy_tx_data[6] phy_tx_data[7]
        phy_tx_ctrl[0] phy_tx_ctrl[1] phy_tx_ctrl[2] phy_tx_ctrl[3]
    }

    # lane width in um, from the lane's abstract at the top and from the
    # die in the lane itself
    proc lane_width {} {
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster rtmr_lane]
        if {$master ne "NULL"} {
            set width [$master getWidth]
        } else {
            set die [$block getDieArea]
            set width [expr {[$die xMax] - [$die xMin]}]
        }
        return [expr {double($width) / [$block getDbUnitsPerMicron]}]
    }

    # {lane_port offset_um} for every pin of one lane, west to east
    proc lane_offsets {} {
        variable pitch
        variable receive_pins
        variable transmit_pins
        set width [lane_width]
        set offsets {}
        foreach centre [list [expr {$width / 4}] [expr {3 * $width / 4}]] pins [list $receive_pins $transmit_pins] {
            set start [expr {$pitch * round(($centre - $pitch * ([llength $pins] - 1) / 2) / $pitch)}]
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
