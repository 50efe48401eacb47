# The tree builder would clock the SRAMs from a macro tree of their own,
# well before the registers around them, so their clock pins are taken off
# here and hung on the register tree once it is built. The top's clock
# gates stand side by side at the trunk's end, in the band above the
# channel that the trunk runs up.
source $::env(FLOW_DIR)/rtmr/geometry.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, where the tree will be routed
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree until it is built
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins off the tree"

# top clock gates in the lowest row of the band, centred over the channel
set gates {}
foreach iterm [[[$block findBTerm tx_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set band_y [expr {round([geometry::band_y] * $micron)}]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y >= $band_y && (![info exists band_row] || $row_y < [lindex [$band_row getOrigin] 1])} {
        set band_row $row
    }
}
set pin [[$block findBTerm tx_clk] getBBox]
set site [[$band_row getSite] getWidth]
set width 0
foreach gate $gates {
    incr width [[$gate getMaster] getWidth]
}
lassign [$band_row getOrigin] row_x row_y
set x [expr {$row_x + (([$pin xMin] + [$pin xMax] - $width) / 2 - $row_x) / $site * $site}]
foreach gate $gates {
    $gate setOrient [$band_row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    incr x [[$gate getMaster] getWidth]
}
utl::info FLW 962 "[llength $gates] top clock gates at the trunk's end, [format %.2f [expr {double($row_y) / $micron}]] um"
detailed_placement
