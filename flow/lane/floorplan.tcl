source $::env(FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# registers held to a box, which other cells may share: {name x0 y0 x1 y1 patterns}
proc guide_registers {block micron name box patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap edge $box {expr {round($edge * $micron)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    utl::info FLW 921 "$name: $count registers"
}

# Serializer and transmit pin registers along the south edge, below the
# transmit pins, so that the one-cycle tx_clk stage at the pins stays short.
guide_registers $block $micron transmit_pins {40.0 0.0 60.0 2.16} {u_tx_serial.*}

# receive pin registers below the receive pins
guide_registers $block $micron receive_pins {7.0 0.0 27.0 1.62} {u_rx_capture.data_reg* u_rx_capture.status_reg*}
