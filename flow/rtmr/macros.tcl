source $::env(FLOW_DIR)/rtmr/geometry.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# lanes in a row along the south edge, all in the same orientation
foreach lane {0 1 2 3} {
    place_macro -macro_name u_lane$lane -location [list [geometry::lane_x $lane] $geometry::lane_y] -orientation R0 -exact
    [$block findInst u_lane$lane] setPlacementStatus FIRM
}

# Each lane's SRAM stands upright in the band above the west end of its
# lane, mirrored so that its pin edge faces east, towards the deskew logic
# above the lane's rxq pins. The deskew line of the host pair's first lane
# is lane 0's, and so on.
set sram_lane {u_deskew_host.line*0*.u_sram.u_ram 0 u_deskew_host.line*1*.u_sram.u_ram 1
    u_deskew_connector.line*0*.u_sram.u_ram 2 u_deskew_connector.line*1*.u_sram.u_ram 3}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    set lane ""
    dict for {pattern index} $sram_lane {
        if {[string match $pattern [$inst getName]]} {
            set lane $index
        }
    }
    if {$lane eq ""} {
        utl::error FLW 931 "SRAM [$inst getName] belongs to no lane"
    }
    place_macro -macro_name [$inst getName] -location [list [expr {[geometry::lane_x $lane] + $geometry::sram_x}] [geometry::band_y]] \
        -orientation MY -exact
    $inst setPlacementStatus FIRM
}
