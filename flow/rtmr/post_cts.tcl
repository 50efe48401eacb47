source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/rtmr/delay_line.tcl
source $::env(FLOW_DIR)/rtmr/geometry.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# leaf nets of the tree below a clock net, those that reach register clock pins
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] eq "CORE"} {
                if {$net ni $leaves} {
                    lappend leaves $net
                }
            }
        }
    }
    return $leaves
}

proc driver_distance {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
            return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
    }
    return inf
}

# The lanes' clock pins hang on two branches, west and east, each halfway
# between the pins of its two lanes, so that the four pins see the same
# wire. The tree builder drives each pin from a buffer of its own but feeds
# those from one star, in which the far lanes come late. Each branch buffer
# takes the tree's strongest cell and stands in the band's lowest row.
set lane_pins [lmap lane {0 1 2 3} {[$block findInst u_lane$lane] findITerm tx_clk}]
set leaves {}
foreach iterm $lane_pins {
    set driver [delay_line::sole_driver $iterm]
    if {$driver eq ""} {
        insert_buffer -load_pins [delay_line::sta_pin $iterm] -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] \
            -buffer_name lane_clock -net_name lane_clock_net
        set driver [delay_line::sole_driver $iterm]
    }
    lappend leaves $driver
}
set source [[[lindex $leaves 0] findITerm A] getNet]
set band_y [expr {round([geometry::band_y] * $micron)}]
foreach side {west east} pair {{0 1} {2 3}} {
    set x [expr {([lindex [[lindex $lane_pins [lindex $pair 0]] getAvgXY] 1] + [lindex [[lindex $lane_pins [lindex $pair 1]] getAvgXY] 1]) / 2}]
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] lane_branch_$side]
    [$branch findITerm A] connect $source
    set net [odb::dbNet_create $block lane_branch_${side}_net]
    $net setSigType CLOCK
    [$branch findITerm Y] connect $net
    foreach lane $pair {
        set input [[lindex $leaves $lane] findITerm A]
        $input disconnect
        $input connect $net
    }
    $branch setLocation $x $band_y
    $branch setPlacementStatus PLACED
}
utl::info FLW 968 "lanes' clock pins on a west and an east branch from [$source getName]"
detailed_placement
estimate_parasitics -placement

# Each SRAM hangs on the register tree of its clock beside the leaf whose
# buffer is nearest, through a buffer of its own fed from the same net as
# that leaf. Its two clock pins weigh as much as a hundred flip-flops, which
# would make the registers of a shared leaf late, so that buffer is the
# tree's strongest cell.
set srams {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net
    dict lappend srams [$iterm getInst] $iterm
    dict set sram_net [$iterm getInst] $net
}
dict for {sram pins} $srams {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    foreach leaf [clock_leaves [dict get $sram_net $sram]] {
        set distance [driver_distance $leaf $x $y]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 963 "no register tree below [[dict get $sram_net $sram] getName] for [$sram getName]"
    }
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set name [string map {\\ "" [ _ ] "" . _} [$sram getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clock_buffer_$name]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set clock_net [odb::dbNet_create $block clock_net_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $pins {
        $iterm connect $clock_net
    }

    # beside the pins, past the SRAM's halo
    set box [$sram getBBox]
    $buffer setLocation [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + round(2.2 * $micron) : [$box xMin] - round(3.2 * $micron)}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 964 "[$sram getName] clocked beside [$nearest getName], whose buffer is [format %.1f [expr {double($best) / $micron}]] um away"
}
detailed_placement
estimate_parasitics -placement

# Delay lines on placement estimates. The lanes' clock pins are evened out
# first, and the levelling line then moves the top's registers against the
# lanes' alone. The port's line takes stages until it reaches its target,
# and strong stages then take back the overshoot.
delay_line::even $block {estimate_parasitics -placement}
delay_line::level $block {estimate_parasitics -placement}

while {[delay_line::miss] < 0 && [llength [delay_line::stages $block]] < 40} {
    delay_line::add $block
    estimate_parasitics -placement
}
delay_line::tune $block
delay_line::free_tune $block 0
delay_line::report $block
detailed_placement

source $::env(FLOW_DIR)/post_cts.tcl
