# The lane's clock gates stand side by side at their clock pins, so that
# one short net from each pin reaches every gate of that clock, and the
# /1, /2 and /4 branches start with equal delay. The tree builder then
# balances the branches below them as one tree.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, where the tree will be routed
set_wire_rc -clock -layer M5

# the clock gates of a clock port, in name order
proc clock_gates {block port} {
    set gates {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# the row whose lower edge is nearest to y, in dbu
proc row_at {block y} {
    set nearest ""
    foreach row [$block getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $row
            set best $distance
        }
    }
    return $nearest
}

# a row of gates centred under or over the pin, fixed for the tree builder
proc place_gates {block gates port row} {
    set site [[$row getSite] getWidth]
    set pin [[$block findBTerm $port] getBBox]
    set width 0
    foreach gate $gates {
        incr width [[$gate getMaster] getWidth]
    }
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set x [expr {[lindex [$row getOrigin] 0] + ($x - [lindex [$row getOrigin] 0]) / $site * $site}]
    utl::info FLW 941 "$port: [llength $gates] clock gates from [format %.2f [expr {double($x) / [$block getDbUnitsPerMicron]}]] um in the row at [format %.2f [expr {double([lindex [$row getOrigin] 1]) / [$block getDbUnitsPerMicron]}]] um"
    foreach gate $gates {
        $gate setOrient [$row getOrient]
        $gate setLocation $x [lindex [$row getOrigin] 1]
        $gate setPlacementStatus FIRM
        incr x [[$gate getMaster] getWidth]
    }
}

set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
place_gates $block [clock_gates $block tx_clk] tx_clk [row_at $block [expr {[$die yMax] - 2 * $row_height}]]
place_gates $block [clock_gates $block rx_clk] rx_clk [row_at $block [expr {[$die yMin] + $row_height}]]
detailed_placement
