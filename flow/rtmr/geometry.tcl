# Lane slots and the SRAM band, in um, used by the outline, pin and macro
# scripts. The lanes stand in a row along the south edge, lane 0 at the
# west, with channels of 8.1 um (150 sites) or a little more, 4.32 um above
# the south edge, so that the rows below them hold the PHY port buffers. The
# band above them holds the SRAMs and the top's logic, and rises 3.18 um
# above an upright SRAM for the wires that pass over it. The 2.7 um between
# the lanes and the band carry the wires that go round the SRAMs' feet.
namespace eval geometry {
    variable west_margin 4.32
    variable channel 8.1
    variable lane_y 4.32
    variable band_gap 2.7
    variable band_clearance 3.18

    # An upright SRAM stands 2.16 um east of its lane's west edge and is
    # 6.08 um wide, so with its halo of 2.16 um it reaches 10.4 um east of
    # that edge.
    variable sram_x 2.16
    variable sram_reach 10.4

    # Lane and SRAM origins lie on the 48 nm grid of the M4 and M5 tracks,
    # so that their pins, which sit on the tracks of their own outlines,
    # meet the top's tracks. The lanes also keep to the 54 nm sites, so that
    # the rows cut around them start on sites, and their pitch is a whole
    # number of 432 nm, the step of both grids. The channels then come out
    # a little wider than planned.
    variable track 0.048
    variable grid 0.432

    proc lane_pitch {width} {
        variable channel
        variable grid
        return [expr {$grid * ceil(($width + $channel) / $grid - 1e-9)}]
    }

    proc lane_size {} {
        set master [[ord::get_db] findMaster rtmr_lane]
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
    }

    # west edge of lane i's slot
    proc lane_x {lane} {
        variable west_margin
        lassign [lane_size] width
        return [expr {$west_margin + $lane * [lane_pitch $width]}]
    }

    proc band_y {} {
        variable lane_y
        variable band_gap
        variable track
        lassign [lane_size] width height
        return [expr {$track * ceil(($lane_y + $height + $band_gap) / $track)}]
    }
}
