source $::env(FLOW_DIR)/phy_quad_pins.tcl
source $::env(FLOW_DIR)/rtmr/geometry.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
set height [expr {double([$die yMax] - [$die yMin]) / $micron}]

proc place_row {names edge x pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] $edge] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# PHY pins on the south edge, each lane's group right below its lane pins
foreach lane {0 1 2 3} {
    set slot [geometry::lane_x $lane]
    foreach pin [phy_quad::lane_offsets] {
        lassign $pin name offset
        place_pin -pin_name [phy_quad::top_port $lane $name] -layer M5 \
            -location [list [format %.3f [expr {$slot + $offset}]] 0] -force_to_die_boundary
    }
}

# tx_clk in the middle of the channel between lanes 1 and 2
lassign [geometry::lane_size] lane_width
set channel_middle [expr {([geometry::lane_x 1] + $lane_width + [geometry::lane_x 2]) / 2}]
place_pin -pin_name tx_clk -layer M5 -location [list [format %.3f $channel_middle] 0] -force_to_die_boundary

# each lane's scan pins on the north edge, above the lane's own
foreach lane {0 1 2 3} {
    set transmit [expr {2 * $lane}]
    set receive [expr {2 * $lane + 1}]
    place_row [list "scan_in\[$transmit\]" "scan_out\[$transmit\]" "scan_in\[$receive\]" "scan_out\[$receive\]"] \
        $height [expr {[geometry::lane_x $lane] + $lane_width / 2 + 4.0}] 0.96
}

# AXI4-Lite, test pins and the top's own scan pins on the north edge,
# around the middle
set axi [concat axi_awvalid axi_awready [bus axi_awaddr 12] axi_wvalid axi_wready [bus axi_wdata 32] \
    [bus axi_wstrb 4] axi_bvalid axi_bready [bus axi_bresp 2] axi_arvalid axi_arready [bus axi_araddr 12] \
    axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2] axi_phase]
set test {tx_rst_n test_mode scan_en scan_in[8] scan_out[8] scan_in[9] scan_out[9]}
set pitch 0.48
set pins [concat $test $axi]
place_row $pins $height [expr {$width / 2 - $pitch * ([llength $pins] - 1) / 2}] $pitch
