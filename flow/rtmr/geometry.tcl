# Lane slots and the SRAM band, in um, used by the pin and macro scripts.
# The lanes stand in a row along the south edge, lane 0 at the west, with
# channels of 8.1 um (150 sites), 4.32 um above the south edge, so that the
# rows below them hold the PHY port buffers. The band above them holds the
# SRAMs and the top's logic.
namespace eval geometry {
    variable west_margin 4.32
    variable channel 8.1
    variable lane_y 4.32
    variable band_gap 2.16

    proc lane_size {} {
        set master [[ord::get_db] findMaster rtmr_lane]
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
    }

    # west edge of lane i's slot
    proc lane_x {lane} {
        variable west_margin
        variable channel
        lassign [lane_size] width
        return [expr {$west_margin + $lane * ($width + $channel)}]
    }

    proc band_y {} {
        variable lane_y
        variable band_gap
        lassign [lane_size] width height
        return [expr {$lane_y + $height + $band_gap}]
    }
}
