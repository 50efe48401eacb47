source $::env(FLOW_DIR)/phy_quad_pins.tcl
source $::env(FLOW_DIR)/rtmr/geometry.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
set height [expr {double([$die yMax] - [$die yMin]) / $micron}]

# pins along one edge from x, at a pitch, in the listed order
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

# PHY pins on the south edge, in the quad's order
foreach pin [phy_quad::lane_offsets] {
    lassign $pin name offset
    place_pin -pin_name $name -layer M5 -location [list [format %.3f $offset] 0] -force_to_die_boundary
}

# Top pins on the north edge, with clock and control in the middle. The
# lane words out lie over the receive path, seven M5 tracks apart, from
# where the SRAM and its halo above the lane's west end stop at the top,
# so that their wires rise straight into the band beside the SRAM's pins.
# The lane words in lie over the transmit path, eight tracks apart, centred
# a quarter of the width from the east edge.
set receive_pitch 0.336
set receive_word [concat rxq_valid [bus rxq_word 40] [bus rxq_fill 5] [bus rxq_skp_seq 4] \
    [bus rxq_skp_event 2] [bus rxq_overflow 2] rxq_underflow rxq_skp_cmd_valid rxq_skp_cmd_insert [bus rxq_skp_cmd_seq 4] rxq_restart]
place_row $receive_word $height [expr {$geometry::sram_reach + 0.24}] $receive_pitch

set transmit_pitch 0.384
set transmit_word [concat txq_valid [bus txq_word 40]]
place_row $transmit_word $height \
    [expr {3 * $width / 4 - $transmit_pitch * ([llength $transmit_word] - 1) / 2}] $transmit_pitch

set control_pitch 0.48
set west_of_clock {sts_locked sts_cdr_lock sts_elec_idle ctl_rate_10g ctl_x2 ctl_tx_idle ctl_tx_lfps ctl_u3 div_sync}
set east_of_clock {tx_rst_n test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_row $west_of_clock $height [expr {$width / 2 - $control_pitch * [llength $west_of_clock]}] $control_pitch
place_row tx_clk $height [expr {$width / 2}] $control_pitch
place_row $east_of_clock $height [expr {$width / 2 + $control_pitch}] $control_pitch
