# Functional ECO on the routed top. The patch written from the old and the
# new synthesized netlist brings the changed registers' cones into the
# database, and only the new cells are placed and their nets routed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

namespace eval eco {
    variable nets {}
    variable created 0
    variable dropped {}
    variable removed {}
    variable registers {}
    variable new_cells {}
    variable violations 0
    variable capacitances {}
    variable clock_buffers {}
    variable placement ""
    variable leaves {}
    variable redriven {}
}

proc eco::net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

# placement and connections of every cell, to find what the ECO changed
proc eco::state {block} {
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

# nets whose pins changed, or whose cells were moved or resized
proc eco::touched_nets {block before} {
    lassign $before cells nets
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {[lrange [dict get $cells $cell] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

proc eco::net {id} {
    variable nets
    variable created
    if {![dict exists $nets $id]} {
        set net [odb::dbNet_create [ord::get_db_block] eco_net_[incr created]]
        dict set nets $id $net
    }
    return [dict get $nets $id]
}

proc eco::inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "the patch names $name, which the database lacks"
    }
    return $inst
}

proc eco::output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        variable created
        set net [odb::dbNet_create [ord::get_db_block] eco_net_[incr created]]
        $iterm connect $net
    }
    return $net
}

proc eco::rename {old new} {
    [inst $old] rename $new
}

proc eco::remove {name} {
    variable removed
    lappend removed [inst $name]
}

# an input port by its buffer's output, where the layout put one at the pin
proc eco::port_net {id port} {
    variable nets
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm Y] getNet]
        }
    }
    dict set nets $id $net
    variable leaves
    lappend leaves $net
}

proc eco::pin_net {id name pin} {
    variable nets
    variable leaves
    dict set nets $id [output_net [[inst $name] findITerm $pin]]
    lappend leaves [dict get $nets $id]
}

proc eco::connect {inst pins} {
    foreach {pin id} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 981 "[[$inst getMaster] getName] has no pin $pin"
        }
        $iterm connect [net $id]
    }
}

proc eco::gate {name master pins} {
    variable new_cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    connect $inst $pins
    lappend new_cells $inst
}

# new flip-flops become scan flip-flops, as the layout swaps them
proc eco::register {name master pins clock} {
    variable registers
    variable new_cells
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        set master SDFHx${drive}_ASAP7_75t_$flavour
    }
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    connect $inst $pins
    lappend registers [list $inst $clock]
    lappend new_cells $inst
}

proc eco::drive_pin {name pin id} {
    variable dropped
    variable redriven
    dict set redriven [string map {\\ {}} $name] 1
    set iterm [[inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend dropped [$old getName]
    }
    $iterm connect [net $id]
}

# an output port by its buffer's input, where the layout put one at the pin
proc eco::drive_port {port id} {
    variable dropped
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set input [[$iterm getInst] findITerm A]
            lappend dropped [[$input getNet] getName]
            $input disconnect
            $input connect [net $id]
            return
        }
    }
    $bterm disconnect
    $bterm connect [net $id]
    lappend dropped [$net getName]
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The pins that a flop's output feeds along its scan chain: scan inputs,
# the scan output port, and buffers that lead to those. A removed flop's
# other loads are all dead, so a buffer that feeds the chain and dead
# logic goes with the chain.
proc eco::reaches_chain {net} {
    return [expr {[llength [chain_loads $net]] > 0}]
}

proc eco::chain_loads {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [reaches_chain $output]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# dead gates: a combinational cell whose outputs feed nothing goes, and
# its inputs are looked at in turn
proc eco::sweep {names} {
    set block [ord::get_db_block]
    set swept 0
    while {[llength $names]} {
        set net [$block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        set driver [driver $net]
        if {$driver eq ""} {
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [$net getSigType] ne "SIGNAL"
                || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            # port buffers stay
            if {[llength [$other getBTerms]]} {
                set busy 1
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set busy 1
                    }
                }
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                lappend names [$other getName]
            } elseif {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
                odb::dbNet_destroy $other
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    return $swept
}

proc eco::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# leaf nets of a clock tree, those that reach register clock pins
proc eco::clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master] && $net ni $leaves} {
                lappend leaves $net
            }
        }
    }
    return $leaves
}

proc eco::pin_capacitance {iterm} {
    variable capacitances
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $capacitances $key]} {
        set capacitance 0.0
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne ""} {
            set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
            if {$port ne "NULL"} {
                set capacitance [$port capacitance rise max]
            }
        }
        dict set capacitances $key $capacitance
    }
    return [dict get $capacitances $key]
}

# Estimated load of a clock leaf in farads, its pins and a wire of its half
# perimeter, with extra sinks given as {x y capacitance}.
proc eco::leaf_load {net extra} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    set load 0.0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [center [$iterm getInst]] x y
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            set load [expr {$load + [pin_capacitance $iterm]}]
        }
    }
    foreach sink $extra {
        lassign $sink x y capacitance
        lappend xs $x
        lappend ys $y
        set load [expr {$load + $capacitance}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    return [expr {$load + $span * 1e-6 * [rsz::wire_signal_capacitance [sta::cmd_corner]]}]
}

proc eco::clock_root {clock} {
    lassign $clock kind source
    if {$kind eq "port"} {
        return [[[ord::get_db_block] findBTerm $source] getNet]
    }
    return [[[inst $source] findITerm GCLK] getNet]
}

# A second leaf buffer on the parent net of an existing one, placed beside
# it so that both see the same parent wire. It is of the tree's leaf cell
# with the least input capacitance: with the sibling's BUFx12f, eleven new
# leaves on one parent took a leaf's clock slew to 60.4 ps at TT (limit 60).
proc eco::clock_buffer {sibling leaf} {
    variable clock_buffers
    set block [ord::get_db_block]
    set index [expr {[llength $clock_buffers] + 1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)] eco_clkbuf_$index]
    set net [odb::dbNet_create $block eco_clknet_$index]
    $net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$sibling getLocation]
    $buffer setOrient [$sibling getOrient]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    return $net
}

proc eco::violating_nets {drc} {
    set channel [open $drc]
    set names [lsort -unique [regexp -all -inline -line {net:[^ \t\n]+} [read $channel]]]
    close $channel
    return [lmap name $names {string range $name 4 end}]
}

# route the nets whose pins changed or whose cells moved
proc eco::reroute {block before tag} {
    set count 0
    foreach net [eco::touched_nets $block $before] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    global_route -end_incremental
    set drc $::env(ECO_REPORTS)/${tag}_drc.rpt
    detailed_route -output_drc $drc \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

    # Where violations are left, the nets in them and every net of their
    # cells lose their wires, and are routed again in the room that frees.
    for {set retry 0} {[violating_nets $drc] ne "" && $retry < 2} {incr retry} {
        set again {}
        foreach name [violating_nets $drc] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        dict set again [$other getNet] 1
                    }
                }
            }
        }
        foreach net [dict keys $again] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::info FLW 992 "[dict size $again] nets around the violations routed again"
        detailed_route -output_drc $drc \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    }
    set channel [open $drc]
    set ::eco::violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

proc eco::timing {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
    set figures {}
    foreach corner $::env(CORNERS) {
        lappend figures [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
    }
    return $figures
}

proc eco::limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Repair may change only what the patch added or connected: every cell of
# the start and every net whose pins are as they were is held.
proc eco::hold_unchanged {block before held} {
    lassign $before cells nets
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            $inst setDoNotTouch $held
            incr count
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [dict exists $nets [$net getName]]
                && [dict get $nets [$net getName]] eq [net_pins $net]} {
            $net setDoNotTouch $held
            incr count
        }
    }
    return $count
}

# Cells that keep their master stay where they are, and the others are
# legalized around them.
proc eco::legalize {block cells} {
    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst isPlaced] && ![$inst isFixed]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

# setup slack of every endpoint at the start, at the slow corner
proc eco::endpoint_slacks {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

eco::timing
set start_slacks [eco::endpoint_slacks]
set before [eco::state $block]
remove_fillers
source $::env(FASTROUTE_TCL)

global_route -start_incremental

# cones, endpoints and removed registers
source $::env(ECO_PATCH)
utl::info FLW 982 "[llength $eco::new_cells] cells and [llength $eco::registers] registers added by the patch, [llength $eco::removed] registers to remove"

# A removed flop's place in its scan chain goes to the net that fed its
# scan input, and its cone is swept with the others.
set bridged 0
foreach inst $eco::removed {
    set input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$input ne "NULL" && $output ne "NULL"} {
        foreach term [eco::chain_loads $output] {
            $term disconnect
            $term connect $input
            incr bridged
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
            lappend eco::dropped [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}
set swept [eco::sweep $eco::dropped]
utl::info FLW 983 "$bridged scan chain links bridged over removed flops, $swept dead cells removed"

# every net with loads has one driver
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] == 0} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $drivers] > 1} {
        utl::error FLW 991 "net [$net getName] has several drivers after the patch: $drivers"
    }
    if {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        utl::error FLW 990 "net [$net getName] has loads and no driver after the patch: [lrange $loads 0 5]"
    }
}

# New loads on a net of the start go behind a buffer at its driver's pin,
# so that the start's paths keep their load and the repair of the new logic
# does not reach them.
set new_cell {}
foreach inst $eco::new_cells {
    dict set new_cell $inst 1
}
set isolated 0
foreach net [lsort -unique $eco::leaves] {
    set old_loads {}
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[dict exists $new_cell [$iterm getInst]]} {
            lappend new_loads $iterm
        } else {
            lappend old_loads $iterm
        }
    }
    if {![llength $new_loads] || ![llength $old_loads]} {
        continue
    }
    incr isolated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_ISOLATION_BUFFER)] eco_isolation_$isolated]
    set output [odb::dbNet_create $block eco_isolation_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    set driver [eco::driver $net]
    if {$driver ne ""} {
        set box [$driver getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
utl::info FLW 999 "$isolated nets of the start give their new loads a buffer of their own"

# New cells start at the middle of the cells that they connect to, new
# ones by their last estimate, and are then legalized with every other
# cell held.
set anchored {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set anchored $inst [eco::center $inst]
    }
}
set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $eco::new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[dict exists $anchored $cell]} {
                    lassign [dict get $anchored $cell] x y
                } elseif {[dict exists $placed $cell]} {
                    lassign [dict get $placed $cell] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            dict set placed $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
set core [$block getCoreArea]
foreach inst $eco::new_cells {
    if {![dict exists $placed $inst]} {
        utl::error FLW 984 "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $placed $inst] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A large patch does not fit beside its connections: legalization alone
# packed 4,447 new cells into the crowded middle of the top, up to 88 um
# from their connections, and the global route overflowed there. Global
# placement first spreads the new cells from their start, with every cell
# of the start fixed.
if {[llength $eco::new_cells] > $::env(ECO_SPREAD_CELLS)} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists [lindex $before 0] [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    global_placement -incremental -skip_io -routability_driven -timing_driven -density $::env(PLACE_DENSITY)
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}
eco::legalize $block [lindex $before 0]

# how far legalization took the new cells from the middle of their connections
set shifts {}
foreach inst $eco::new_cells {
    lappend shifts [expr {double([eco::distance [dict get $placed $inst] [eco::center $inst]]) / [$block getDbUnitsPerMicron]}]
}
set shifts [lsort -real $shifts]
set eco::placement [format "new cells from the middle of their connections: median %.1f um, 90%% within %.1f um, largest %.1f um" \
    [lindex $shifts [expr {[llength $shifts] / 2}]] [lindex $shifts [expr {[llength $shifts] * 9 / 10}]] [lindex $shifts end]]
utl::info FLW 998 $eco::placement

# New flops hang on the nearest leaf of their clock whose buffer still has
# room, take the scan enable of the nearest scan flop and enter the scan
# chain just ahead of it. A leaf has room while its estimated load stays
# within the largest that the flow gave a leaf of the same buffer cell.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $eco::new_cells} {
        lappend scan_flops [list $inst [eco::center $inst]]
    }
}

# leaves and their normal load, before any new sink
set leaves {}
set normal_load {}
foreach entry $eco::registers {
    set root [eco::clock_root [lindex $entry 1]]
    if {[dict exists $leaves $root]} {
        continue
    }
    dict set leaves $root {}
    foreach leaf [eco::clock_leaves $root] {
        set driver [eco::driver $leaf]
        if {$driver eq ""} {
            continue
        }
        dict lappend leaves $root $leaf
        set cell [[[$driver getInst] getMaster] getName]
        set load [eco::leaf_load $leaf {}]
        if {![dict exists $normal_load $cell] || $load > [dict get $normal_load $cell]} {
            dict set normal_load $cell $load
        }
    }
}
dict for {cell load} $normal_load {
    utl::info FLW 993 "largest leaf load of $cell in the clock trees: [format %.2f [expr {$load * 1e15}]] fF"
}

foreach entry $eco::registers {
    lassign $entry inst clock
    set root [eco::clock_root $clock]
    set here [eco::center $inst]
    set clock_pin [$inst findITerm CLK]
    set sink [list {*}$here [eco::pin_capacitance $clock_pin]]
    set candidates {}
    foreach leaf [dict get $leaves $root] {
        set driver [[eco::driver $leaf] getInst]
        lappend candidates [list [eco::distance $here [eco::center $driver]] $leaf $driver]
    }
    if {![llength $candidates]} {
        utl::error FLW 985 "no clock leaf below [$root getName] for [$inst getName]"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set nearest ""
    foreach candidate $candidates {
        lassign $candidate distance leaf driver
        set load [eco::leaf_load $leaf [list $sink]]
        if {$load <= [dict get $normal_load [[$driver getMaster] getName]]} {
            set nearest $leaf
            set best $distance
            break
        }
    }
    if {$nearest eq ""} {
        lassign [lindex $candidates 0] best leaf driver
        set nearest [eco::clock_buffer $driver $leaf]
        dict lappend leaves $root $nearest
        set load [eco::leaf_load $nearest [list $sink]]
        utl::info FLW 994 "no leaf of its clock has room for [$inst getName]; [[lindex $eco::clock_buffers end] getName] added beside [$driver getName]"
    }
    $clock_pin connect $nearest

    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set next ""
    foreach candidate $scan_flops {
        lassign $candidate flop center
        set distance [eco::distance $here $center]
        if {$next eq "" || $distance < $closest} {
            set next $flop
            set closest $distance
        }
    }
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    set chain [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $chain
    [$next findITerm SI] connect [eco::output_net [$inst findITerm QN]]
    utl::info FLW 986 "[$inst getName] on [$nearest getName], [format %.1f [expr {double($best) / [$block getDbUnitsPerMicron]}]] um from its buffer, [format %.2f [expr {$load * 1e15}]] fF, scan ahead of [$next getName]"
}

# added clock buffers legalized with every other cell held
if {[llength $eco::clock_buffers]} {
    set held [lindex [eco::state $block] 0]
    foreach buffer $eco::clock_buffers {
        dict unset held [$buffer getName]
    }
    eco::legalize $block $held
}

set rerouted [eco::reroute $block $before eco_route]
utl::info FLW 987 "$rerouted nets routed again"

set figures [eco::timing]
utl::info FLW 988 "after routing, setup and hold by corner ($::env(CORNERS)): $figures, [eco::limit_violations] slew and capacitance violations"

# Repair on extracted wires, slew and capacitance first, with only new and
# resized cells placed again, while a limit or a slack is missed. A round
# after one that met setup was seen to lose what it had gained, so rounds go
# on only while a slack is negative, up to five: the drain patch needed four.
set margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set rounds 0
while {$rounds < 5 && ([tcl::mathfunc::min {*}$figures] < 0 || [eco::limit_violations] > 0
        || ($rounds == 1 && [lindex $figures 0] < $margin))} {
    incr rounds
    set repair_before [eco::state $block]
    global_route -start_incremental
    set held [eco::hold_unchanged $block $before 1]
    utl::info FLW 996 "$held cells and nets of the start held in repair round [expr {$rounds}]"
    repair_design_helper
    repair_timing_helper
    eco::hold_unchanged $block $before 0
    eco::legalize $block [lindex $repair_before 0]
    incr rerouted [eco::reroute $block $repair_before eco_repair$rounds]
    set figures [eco::timing]
    utl::info FLW 989 "after repair round $rounds, setup and hold by corner ($::env(CORNERS)): $figures, [eco::limit_violations] slew and capacitance violations"
}

# the next larger cell of the same kind and threshold voltage, or nothing
proc eco::larger {master} {
    variable sizes
    if {![info exists sizes]} {
        set sizes {}
        foreach library [[ord::get_db] getLibs] {
            foreach cell [$library getMasters] {
                set name [$cell getName]
                if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> kind vt]} {
                    continue
                }
                set unused 0
                foreach pattern $::env(DONT_USE_CELLS) {
                    if {[string match $pattern $name]} {
                        set unused 1
                    }
                }
                if {!$unused} {
                    dict lappend sizes $kind/$vt [list [$cell getWidth] $cell]
                }
            }
        }
    }
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt] || ![dict exists $sizes $kind/$vt]} {
        return ""
    }
    set best ""
    foreach entry [dict get $sizes $kind/$vt] {
        lassign $entry width cell
        if {$width > [$master getWidth] && ($best eq "" || $width < $best_width)} {
            set best $cell
            set best_width $width
        }
    }
    return $best
}

proc eco::endpoint_path {pin} {
    return [find_timing_paths -path_delay max -scene slow -to $pin]
}

# Paths of the start that lost more than the noise of extraction and now
# lie below the restore margin get their cells sized up, one cell at a time
# and only where the path gains, toward their slack at the start, and so do
# the paths that still miss setup after repair, the start's cells on them
# included. The new wires' coupling took the path from u_clkgen.div_reset_reg
# into u_lane0/txq_valid from +62.0 to +43.4 ps in a trial, and to -8.0 ps in
# flat timing of both levels, where paths into the lanes read up to about
# 50 ps worse than with the lane's view. The router's own repair works on
# the worst end only, which the ECO cannot change.
set restore_margin $::env(ECO_RESTORE_MARGIN)
set noise $::env(ECO_SLACK_NOISE)
set restore_before [eco::state $block]
set restored 0
set sized 0
set restore_pins {}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $restore_margin] {
    set pin [get_property $path endpoint]
    set endpoint [get_full_name $pin]
    set owner [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    set slack [get_property $path slack]
    set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
    if {$owner ne "" && ![dict exists $eco::redriven $owner] && [dict exists $start_slacks $endpoint]
            && $slack <= [dict get $start_slacks $endpoint] - $noise && !($inst ne "NULL" && [dict exists $new_cell $inst])} {
        set goal [expr {[dict get $start_slacks $endpoint] - $noise}]
    } elseif {$slack < 0} {
        set goal 0
    } else {
        continue
    }
    incr restored
    lappend restore_pins $pin
    for {set pass 0} {$pass < 3 && $slack < $goal} {incr pass} {
        set gained 0
        set tried {}
        foreach point [get_property [eco::endpoint_path $pin] points] {
            set name [get_full_name [get_property $point pin]]
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
            if {$inst eq "NULL" || [dict exists $tried $inst]
                    || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                continue
            }
            dict set tried $inst 1
            set master [$inst getMaster]
            set larger [eco::larger $master]
            if {$larger eq ""} {
                continue
            }
            $inst swapMaster $larger
            set after [get_property [eco::endpoint_path $pin] slack]
            if {$after > $slack + 0.5} {
                set slack $after
                set gained 1
                incr sized
            } else {
                $inst swapMaster $master
            }
            if {$slack >= $goal} {
                break
            }
        }
        if {!$gained} {
            break
        }
    }
}
utl::info FLW 1000 "$restored endpoints that missed setup or lost slack below [format %.0f $restore_margin] ps: $sized cells sized up"
proc eco::restore_figures {pins starts} {
    set lines {}
    foreach pin $pins {
        set name [get_full_name $pin]
        lappend lines "$name [format %.1f [dict get $starts $name]] [format %.1f [get_property [eco::endpoint_path $pin] slack]]"
    }
    return [join $lines "; "]
}
utl::info FLW 1002 "restored endpoints, slack at the start and now: [eco::restore_figures $restore_pins $start_slacks]"
if {$sized} {
    incr rounds
    global_route -start_incremental
    eco::legalize $block [lindex $restore_before 0]
    incr rerouted [eco::reroute $block $restore_before eco_restore]
    set figures [eco::timing]
    utl::info FLW 1001 "after sizing up, setup and hold by corner ($::env(CORNERS)): $figures, [eco::limit_violations] slew and capacitance violations"
    utl::info FLW 1003 "restored endpoints after routing, slack at the start and now: [eco::restore_figures $restore_pins $start_slacks]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what changed against the start, fill aside
lassign $before cells
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}

# names of the start cells that the ECO removed or moved and of the
# registers that it added or removed, for the frozen check's exceptions
set names [open $reports/frozen.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        if {[[$inst getMaster] isSequential]} {
            puts $names "added_register $name"
        } elseif {$inst in $eco::clock_buffers} {
            puts $names "added_clock_cell $name"
        }
    } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
        puts $names "moved $name"
    }
}
dict for {name data} $cells {
    if {![dict exists $kept $name]} {
        set master [[ord::get_db] findMaster [lindex $data 0]]
        if {$master ne "NULL" && [$master getType] eq "CORE_SPACER"} {
            continue
        }
        puts $names "removed $name"
        if {$master ne "NULL" && [$master isSequential]} {
            puts $names "removed_register $name"
        }
    }
}
close $names
set names [open $reports/added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $names [$inst getName]
    }
}
close $names
set report [open $reports/eco_layout.txt w]
puts $report "cells added: $added"
puts $report "cells removed: [expr {[dict size $cells] - [dict size $kept]}]"
puts $report "cells resized: $resized"
puts $report "cells moved: $moved"
puts $report "nets rerouted: $rerouted"
puts $report "detailed route violations: $eco::violations"
puts $report "clock buffers added: [llength $eco::clock_buffers]"
puts $report "scan links bridged over removed flops: $bridged"
puts $report "dead cells swept: $swept"
puts $report "repair rounds: $rounds"
puts $report $eco::placement
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
