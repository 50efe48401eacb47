# CHECK_LEVEL is lane or rtmr, CHECK_CONFIG the level's flow settings, and
# CHECK_FLOORPLAN or CHECK_PLACED the database to judge. Exits 1 on a failure.

set failures 0

proc pass {what} {
    puts "pass  $what"
}

proc fail {what} {
    puts "FAIL  $what"
    incr ::failures
}

proc check {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $what
    } else {
        fail $what
    }
}

# flow settings, as the level's configuration exports them
set settings {}
set file [open $env(CHECK_CONFIG)]
foreach line [split [string map {"\\\n" " "} [read $file]] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "$name is set in the flow settings"
        return ""
    }
    return [dict get $::settings $name]
}

set level $env(CHECK_LEVEL)

# settings, outline and starting utilization on the floorplan, with scan
# flops and before taps and buffers
if {[info exists env(CHECK_FLOORPLAN)]} {
    set top_layer [dict get {lane M6 rtmr M7} $level]
    check {[setting MAX_ROUTING_LAYER] eq $top_layer} "routing stops at $top_layer ([setting MAX_ROUTING_LAYER])"
    
    read_db $env(CHECK_FLOORPLAN)
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $micron / $micron}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$level eq "lane"} {
        set utilization [expr {100.0 * $cell_area / $core_area}]
        check {abs($utilization - 57.0) <= 1.5} [format "starting utilization %.1f%% (57%% within 1.5)" $utilization]
        set die [$block getDieArea]
        set width [expr {([$die xMax] - [$die xMin]) / $micron}]
        set height [expr {([$die yMax] - [$die yMin]) / $micron}]
        check {abs($width - 2 * $height) <= 0.27} [format "outline %.2f by %.2f um is 2:1" $width $height]
    } else {
        puts [format "note  starting utilization %.1f%% of the core outside the macros" \
            [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    }

    if {$failures} {
        puts "floorplan check: $failures failed"
        exit 1
    }
    puts "floorplan check: all passed"
    exit 0
}

# everything else on the placed database
read_db $env(CHECK_PLACED)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# {x y layer} of a port's pin, in um
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] \
                [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}] [[$box getTechLayer] getName]]
        }
    }
    return ""
}

proc edge_of {place} {
    lassign $place x y
    set die $::die
    set m $::micron
    if {abs($y - [$die yMin] / $m) < 0.5} { return south }
    if {abs($y - [$die yMax] / $m) < 0.5} { return north }
    if {abs($x - [$die xMin] / $m) < 0.5} { return west }
    if {abs($x - [$die xMax] / $m) < 0.5} { return east }
    return inside
}

source $env(FLOW_DIR)/phy_quad_pins.tcl

# PHY pins: south edge, quad order, quad offsets from each lane's slot
if {$level eq "lane"} {
    set slots {"" 0.0}
} else {
    source $env(FLOW_DIR)/rtmr/geometry.tcl
    set slots {}
    foreach lane {0 1 2 3} {
        lappend slots $lane [geometry::lane_x $lane]
    }
}
set phy_ports {}
foreach {lane slot} $slots {
    set previous -1.0
    set misplaced {}
    foreach pin [phy_quad::lane_offsets] {
        lassign $pin name offset
        set port [expr {$lane eq "" ? $name : [phy_quad::top_port $lane $name]}]
        lappend phy_ports $port
        set place [pin_place $port]
        lassign $place x y
        if {$place eq "" || [edge_of $place] ne "south" || abs($x - $slot - $offset) > 0.5 || $x <= $previous} {
            lappend misplaced $port
        } else {
            set previous $x
        }
    }
    set group [expr {$lane eq "" ? "PHY pins" : "PHY pins of lane $lane"}]
    check {[llength $misplaced] == 0} "$group on the south edge in the quad's order, at its offsets[expr {[llength $misplaced] ? ": not $misplaced" : ""}]"
}

# the other pins
set wrong_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $name]
    if {$place eq ""} {
        lappend wrong_edge "$name (unplaced)"
        continue
    }
    if {[lindex $place 2] ne "M5"} {
        lappend wrong_layer $name
    }
    if {$name in $phy_ports} {
        continue
    }
    set expected north
    if {$level eq "rtmr" && $name eq "tx_clk"} {
        set expected south
    }
    if {[edge_of $place] ne $expected} {
        lappend wrong_edge "$name ([edge_of $place])"
    }
}
set crowded {}
set places {}
foreach bterm [$block getBTerms] {
    set place [pin_place [$bterm getName]]
    if {$place ne "" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend places [list {*}$place [$bterm getName]]
    }
}
set places [lsort -real -index 0 $places]
for {set index 1} {$index < [llength $places]} {incr index} {
    lassign [lindex $places [expr {$index - 1}]] x0 y0 layer0 name0
    lassign [lindex $places $index] x1 y1 layer1 name1
    if {abs($x1 - $x0) < 0.096 && abs($y1 - $y0) < 0.096} {
        lappend crowded "$name0/$name1"
    }
}
check {[llength $crowded] == 0} "pins two M5 tracks apart or more[expr {[llength $crowded] ? ": not [lrange $crowded 0 4]" : ""}]"
check {[llength $wrong_edge] == 0} "other pins on their edges[expr {[llength $wrong_edge] ? ": not [lrange $wrong_edge 0 9]" : ""}]"
check {[llength $wrong_layer] == 0} "pins on M5[expr {[llength $wrong_layer] ? ": not [lrange $wrong_layer 0 9]" : ""}]"

set clock [pin_place tx_clk]
if {$level eq "lane"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2 / $micron}]
    check {abs([lindex $clock 0] - $middle) <= 1.0} "tx_clk at the middle of the north edge"
} else {
    set lane_width [lindex [geometry::lane_size] 0]
    set channel_west [expr {[geometry::lane_x 1] + $lane_width}]
    set channel_east [geometry::lane_x 2]
    check {[lindex $clock 0] > $channel_west && [lindex $clock 0] < $channel_east} \
        "tx_clk in the channel between lanes 1 and 2"
}

# supply pins on the level's top layer
set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend supply_layers "$net none"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set layers_of $net [[$box getTechLayer] getName] 1
        }
    }
    if {[dict keys [dict get $layers_of $net]] ne [list [dict get {lane M6 rtmr M7} $level]]} {
        lappend supply_layers "$net [dict keys [dict get $layers_of $net]]"
    }
}
check {[llength $supply_layers] == 0} "supply pins on [dict get {lane M6 rtmr M7} $level][expr {[llength $supply_layers] ? ": $supply_layers" : ""}]"

# macros, keep-outs and channels of the top
proc box_um {inst} {
    set box [$inst getBBox]
    return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / $::micron}}]
}

if {$level eq "rtmr"} {
    set lane_boxes {}
    foreach lane {0 1 2 3} {
        set inst [$block findInst u_lane$lane]
        check {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} \
            "u_lane$lane fixed in R0 ([$inst getOrient])"
        lappend lane_boxes [box_um $inst]
    }
    set row {}
    for {set lane 1} {$lane < 4} {incr lane} {
        lassign [lindex $lane_boxes [expr {$lane - 1}]] x0 y0 x1 y1
        lassign [lindex $lane_boxes $lane] u0 v0 u1 v1
        set channel [expr {$u0 - $x1}]
        if {$v0 != $y0 || $channel < 8.0 || $channel > 12.0} {
            lappend row [format "%d-%d %.2f um" [expr {$lane - 1}] $lane $channel]
        }
    }
    check {[llength $row] == 0} "lanes in one row from the west, channels of 8 to 12 um[expr {[llength $row] ? ": $row" : ""}]"

    set srams 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
            continue
        }
        incr srams
        set name [$inst getName]
        set lane [expr {[string match *host* $name] ? 0 : 2}]
        if {[regexp {line\\?\[1\\?\]} $name]} {
            incr lane
        }
        lassign [box_um $inst] x0 y0 x1 y1
        lassign [lindex $lane_boxes $lane] u0 v0 u1 v1
        check {[$inst getOrient] eq "MY" && $x0 >= $u0 && $x1 <= $u1 && $y0 >= $v1 && ($y1 - $y0) > ($x1 - $x0)} \
            "SRAM of lane $lane upright above its lane, pin edge east ([$inst getOrient])"
    }
    check {$srams == 4} "four SRAMs ($srams)"

    # no cell in a macro's halo of 2 um or in a channel
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_um $inst] x0 y0 x1 y1
        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            lassign [box_um $macro] u0 v0 u1 v1
            if {$x1 > $u0 - 2.0 && $x0 < $u1 + 2.0 && $y1 > $v0 - 2.0 && $y0 < $v1 + 2.0} {
                lappend intruders [$inst getName]
                break
            }
        }
        foreach lane {0 1 2} {
            set west [lindex $lane_boxes $lane 2]
            set east [lindex $lane_boxes [expr {$lane + 1}] 0]
            if {$x1 > $west && $x0 < $east && $y1 > [lindex $lane_boxes 0 1] && $y0 < [lindex $lane_boxes 0 3]} {
                lappend intruders [$inst getName]
            }
        }
    }
    check {[llength $intruders] == 0} "no cell in a macro halo or a channel[expr {[llength $intruders] ? ": [llength $intruders], such as [lindex $intruders 0]" : ""}]"
} else {
    # guided registers inside their boxes
    foreach region [$block getRegions] {
        set outside {}
        foreach box [$region getBoundaries] {
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set box [$inst getBBox]
                lassign $bounds u0 v0 u1 v1
                if {[$box xMin] < $u0 || [$box xMax] > $u1 || [$box yMin] < $v0 || [$box yMax] > $v1} {
                    lappend outside [$inst getName]
                }
            }
        }
        check {[llength $outside] == 0} "registers of [$region getName] inside their box[expr {[llength $outside] ? ": not [lrange $outside 0 4]" : ""}]"
    }
}

# scan: every flop a scan flop, scan_en on every scan enable, and chains
# from scan_in to scan_out through flops of one clock port
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFH} $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    }
}
check {[llength $plain] == 0} "no plain flip-flop left[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# a net's loads through buffers: {iterm ...} and port names
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the port behind a net, through buffers
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set next [[$inst findITerm A] getNet]
                } elseif {[string match ICG* $master]} {
                    set next [[$inst findITerm CLK] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set loose 0
foreach inst $scan_flops {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr loose
    }
}
check {$loose == 0} "scan_en drives every scan enable ($loose not)"

# each listed chain from its scan_in to its scan_out
set chained {}
dict for {port chains} [setting SCAN_CHAINS] {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set ending ""
        set broken ""
        while {$ending eq "" && $broken eq ""} {
            set next {}
            foreach load [loads_through_buffers $net] {
                if {$load eq "scan_out\[$chain\]"} {
                    set ending $load
                } elseif {[string match {scan_out*} $load]} {
                    set broken "reaches $load"
                } elseif {[llength $load] == 1 && [string match SDFH* [[[$load getInst] getMaster] getName]] \
                        && [[$load getMTerm] getName] eq "SI"} {
                    lappend next [$load getInst]
                }
            }
            if {$ending ne ""} {
                break
            }
            if {[llength $next] != 1} {
                set broken "[llength $next] scan inputs after [llength $flops] flops"
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $chained [$flop getName]]} {
                set broken "loops at [$flop getName]"
                break
            }
            dict set chained [$flop getName] $chain
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        set foreign 0
        foreach flop $flops {
            if {[source_port [[$flop findITerm CLK] getNet]] ne $port} {
                incr foreign
            }
        }
        set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
        check {$broken eq "" && [llength $flops] > 0 && $foreign == 0 && ![string match *stage1_reg* $last]} \
            "scan chain $chain on $port: [llength $flops] flops[expr {$broken ne "" ? ", $broken" : ""}], $foreign on another clock, last $last"
    }
}
check {[dict size $chained] == [llength $scan_flops]} "every scan flop in one chain ([dict size $chained] of [llength $scan_flops])"

# the top passes each lane's chains straight to its own scan pins
if {$level eq "rtmr"} {
    set detours {}
    foreach lane {0 1 2 3} {
        foreach pin {0 1} {
            set chain [expr {2 * $lane + $pin}]
            set in_loads [lmap load [loads_through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
                expr {[llength $load] == 1 ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : $load}
            }]
            set out_loads [loads_through_buffers [[[$block findInst u_lane$lane] findITerm "scan_out\[$pin\]"] getNet]]
            if {$in_loads ne [list "u_lane$lane/scan_in\[$pin\]"] || $out_loads ne [list "scan_out\[$chain\]"]} {
                lappend detours $chain
            }
        }
    }
    check {[llength $detours] == 0} "lane chains reach the top's scan pins directly[expr {[llength $detours] ? ": not $detours" : ""}]"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
