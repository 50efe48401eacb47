# Delay lines of the tx_clk tree. The PHY captures the lanes' transmit pins
# with a clock that lags the port by 595 ps at the slow corner, so a line at
# the port takes the lanes' registers to TX_CLOCK_ARRIVAL there, counted as
# their clock pins' arrival and the lane's latency as its timing view gives
# it. The top's registers stand in for the PHY's capture clock in the PHY
# constraints, so a short line in front of either the top's clock gates or
# the lanes' clock pins, whichever is early, puts them TX_TOP_OFFSET after
# the lanes' registers. Stages are buffers: those of the port's line in
# the rows south of the lanes, beside the port, and the others beside the
# pin that they drive. The stages next to the port or to those pins are the
# ones that are added, removed or changed.
namespace eval delay_line {
    variable cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
        BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

    proc interpolate {points values at} {
        for {set index 1} {$index < [llength $points] - 1 && [lindex $points $index] < $at} {incr index} {}
        set x0 [lindex $points [expr {$index - 1}]]
        set x1 [lindex $points $index]
        set y0 [lindex $values [expr {$index - 1}]]
        set y1 [lindex $values $index]
        return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }

    # the lane's tx_clk latency as its slow timing view gives it, the middle
    # of its shortest and longest clock tree path at a transition
    proc view_latency {transition} {
        set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rtmr_lane*]
        set file [open $view]
        set text [read $file]
        close $file
        set start [string first {pin("tx_clk")} $text]
        set sum 0.0
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $type" $text $start]
            regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
            set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([^"]*)"}]
            regexp $pattern $text -> points
            set sum [expr {$sum + [interpolate [split $points ,] [split $values ,] $transition]}]
        }
        return [expr {$sum / 2}]
    }

    # the lanes' registers at the slow corner
    proc arrival {} {
        set pins [get_pins u_lane*/tx_clk]
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [view_latency [get_property $pin slew_max_rise]]}]
        }
        return [expr {[mean_arrival $pins slow] + $sum / [llength $pins]}]
    }

    proc miss {} {
        return [expr {[arrival] - $::env(TX_CLOCK_ARRIVAL)}]
    }

    proc registers {} {
        set pins {}
        foreach clock {tx_clk tx_clk_div2 tx_clk_div4} {
            lappend pins {*}[register_clock_pins $clock]
        }
        return $pins
    }

    # the top's registers against where they should stand, TX_TOP_OFFSET
    # after the lanes' registers
    proc offset {} {
        return [expr {[mean_arrival [registers] slow] - [arrival] - $::env(TX_TOP_OFFSET)}]
    }

    # the port's line

    proc port_net {block} {
        return [[$block findBTerm tx_clk] getNet]
    }

    # stages from the port on
    proc stages {block} {
        set found {}
        set net [port_net $block]
        while 1 {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || ![string match clock_delay* [[[lindex $loads 0] getInst] getName]]} {
                return $found
            }
            set stage [[lindex $loads 0] getInst]
            lappend found $stage
            set net [[$stage findITerm Y] getNet]
        }
    }

    proc add {block} {
        set micron [$block getDbUnitsPerMicron]
        set pin [[$block findBTerm tx_clk] getBBox]
        set count [llength [stages $block]]
        set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $micron - 0.5 * ($count % 12)}]
        set y [expr {0.27 * (1 + $count / 12)}]
        insert_buffer -net [[port_net $block] getName] -buffer_cell [lindex $delay_line::cells 0] \
            -buffer_name clock_delay -net_name clock_delay_net -location [list $x $y]
    }

    proc bypass {stage} {
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm Y] getNet]
        odb::dbInst_destroy $stage
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }

    proc remove {block} {
        bypass [lindex [stages $block] 0]
    }

    # the first stages, from the port on, in the strongest cell and the
    # rest in the weakest
    proc strengthen {stages count} {
        set index 0
        foreach stage $stages {
            replace_cell [$stage getName] [lindex $delay_line::cells [expr {$index < $count ? "end" : 0}]]
            incr index
        }
    }

    # The number of strong stages that lands nearest, timed on the
    # parasitics at hand. A strong stage is a few ps faster, so a line that
    # overshoots by less than a stage is brought back in steps of that size.
    proc tune {block} {
        set stages [stages $block]
        set best 0
        set best_miss ""
        for {set count 0} {$count <= [llength $stages]} {incr count} {
            strengthen $stages $count
            if {$best_miss eq "" || abs([miss]) < abs($best_miss)} {
                set best $count
                set best_miss [miss]
            }
        }
        strengthen $stages $best
    }

    # the levelling lines, "gates" in front of the top's clock gates and
    # "lanes" in front of the lanes' clock pins

    proc ends {block side} {
        set found {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$side eq "gates" && [string match ICG* $master]} {
                lappend found [$inst findITerm CLK]
            } elseif {$side eq "lanes" && $master eq "rtmr_lane"} {
                lappend found [$inst findITerm tx_clk]
            }
        }
        return $found
    }

    # stages in front of a pin, the one at the pin first
    proc branch_stages {iterm side} {
        set found {}
        while 1 {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match ${side}_delay* [$driver getName]]} {
                return $found
            }
            lappend found $driver
            set iterm [$driver findITerm A]
        }
    }

    # stages that every pin of a side has
    proc branch_count {block side} {
        set counts [lmap iterm [ends $block $side] {llength [branch_stages $iterm $side]}]
        return [tcl::mathfunc::min {*}$counts]
    }

    proc sta_pin {iterm} {
        return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }

    proc pin_add {block iterm side} {
        set micron [$block getDbUnitsPerMicron]
        lassign [$iterm getAvgXY] found x y
        set y [expr {$side eq "lanes" ? double($y) / $micron + 1.0 : double($y) / $micron + 0.27}]
        insert_buffer -load_pins [sta_pin $iterm] -buffer_cell [lindex $delay_line::cells 0] \
            -buffer_name ${side}_delay -net_name ${side}_delay_net -location [list [expr {double($x) / $micron}] $y]
    }

    proc branch_add {block side} {
        foreach iterm [ends $block $side] {
            pin_add $block $iterm $side
        }
    }

    proc branch_remove {block side} {
        foreach iterm [ends $block $side] {
            set stages [branch_stages $iterm $side]
            if {[llength $stages]} {
                bypass [lindex $stages 0]
            }
        }
    }

    # the buffer that drives a pin and nothing else, or ""
    proc sole_driver {iterm} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {$other ne $iterm} {
                return ""
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        return $driver
    }

    variable drivers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
        BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

    # the cell of the buffer that drives each lane's clock pin alone, a
    # stage or a tree buffer, that brings that pin nearest the mean of the
    # lanes' pins
    proc even_tune {block} {
        set pins [get_pins u_lane*/tx_clk]
        foreach iterm [ends $block lanes] {
            set driver [sole_driver $iterm]
            if {$driver eq ""} {
                continue
            }
            set best [[$driver getMaster] getName]
            set best_gap ""
            foreach cell $delay_line::drivers {
                replace_cell [$driver getName] $cell
                set gap [expr {abs([mean_arrival [sta_pin $iterm] slow] - [mean_arrival $pins slow])}]
                if {$best_gap eq "" || $gap < $best_gap} {
                    set best $cell
                    set best_gap $gap
                }
            }
            replace_cell [$driver getName] $best
        }
    }

    proc latest_lane {block} {
        return [tcl::mathfunc::max {*}[lmap iterm [ends $block lanes] {mean_arrival [sta_pin $iterm] slow}]]
    }

    # The lanes' clock pins are evened out: a pin that is early on the
    # latest takes a stage while that brings it nearer.
    proc even {block update} {
        for {set round 0} {$round < 4} {incr round} {
            set latest [latest_lane $block]
            set added 0
            foreach iterm [ends $block lanes] {
                set before [expr {$latest - [mean_arrival [sta_pin $iterm] slow]}]
                if {$before <= 0} {
                    continue
                }
                pin_add $block $iterm lanes
                eval $update
                if {abs($latest - [mean_arrival [sta_pin $iterm] slow]) >= $before} {
                    bypass [lindex [branch_stages $iterm lanes] 0]
                    eval $update
                } else {
                    incr added
                }
            }
            if {!$added} {
                break
            }
        }
        even_tune $block
    }

    # on the routed layout: each pin takes a stage for each whole stage, less
    # a quarter, by which it is early on the latest, and tuning its driver
    # takes up the rest
    proc even_counts {block stage_delay} {
        set latest [latest_lane $block]
        set counts {}
        foreach iterm [ends $block lanes] {
            lappend counts [expr {int(floor(($latest - [mean_arrival [sta_pin $iterm] slow]) / $stage_delay + 0.25))}]
        }
        return $counts
    }

    # The side whose registers are early takes a stage while that levels
    # them better, after the other side has given up its stages; the cell
    # of the stages at the pins is then chosen for the best level.
    proc level {block update} {
        while 1 {
            set before [offset]
            set early [expr {$before < 0 ? "gates" : "lanes"}]
            set late [expr {$before < 0 ? "lanes" : "gates"}]
            if {[branch_count $block $late]} {
                branch_remove $block $late
                set undo [list branch_add $block $late]
            } elseif {[branch_count $block $early] < 8} {
                branch_add $block $early
                set undo [list branch_remove $block $early]
            } else {
                break
            }
            eval $update
            if {abs([offset]) >= abs($before)} {
                {*}$undo
                eval $update
                break
            }
        }
        level_tune $block
    }

    # The cell of the buffers that drive a side's pins and nothing else,
    # tree buffers or stages, that levels the two sides best. A tree buffer
    # can move its pins by a fraction of a stage.
    proc level_tune {block} {
        variable drivers
        foreach side {gates lanes} {
            set ends [ends $block $side]
            set buffers {}
            foreach iterm $ends {
                set driver ""
                set loads {}
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    } else {
                        lappend loads $other
                    }
                }
                if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
                        && [llength [lmap load $loads {expr {$load in $ends ? [continue] : $load}}]] == 0} {
                    lappend buffers $driver
                }
            }
            set buffers [lsort -unique $buffers]
            if {![llength $buffers]} {
                continue
            }
            set original [lmap buffer $buffers {[$buffer getMaster] getName}]
            set best ""
            set best_offset [offset]
            foreach cell $drivers {
                foreach buffer $buffers {
                    replace_cell [$buffer getName] $cell
                }
                if {abs([offset]) < abs($best_offset)} {
                    set best $cell
                    set best_offset [offset]
                }
            }
            foreach buffer $buffers cell $original {
                replace_cell [$buffer getName] [expr {$best eq "" ? $cell : $best}]
            }
        }
    }

    # The clock generator's free-running registers are tx_clk sinks, held to
    # the 595 ps limit, and the top's constraints take their mean for the
    # PHY's capture clock. Their gate drives one small branch, which the
    # levelling above moves with the divided branches, so on its own it
    # stands a little after the lanes' registers, short of the top's
    # offset.
    proc free_gate {block} {
        foreach iterm [ends $block gates] {
            set inst [$iterm getInst]
            set clocks [lmap clock [get_property [get_pins [$inst getName]/GCLK] clocks] {get_name $clock}]
            if {$clocks eq "tx_clk"} {
                return $inst
            }
        }
        utl::error FLW 969 "no top clock gate passes tx_clk undivided"
    }

    # buffers of the free branch: the stages in front of its gate and the
    # tree below it
    proc free_buffers {block} {
        set gate [free_gate $block]
        set buffers [branch_stages [$gate findITerm CLK] gates]
        set queue [list [[$gate findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        return $buffers
    }

    proc free_registers {block} {
        set pins {}
        set queue [list [[[free_gate $block] findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    continue
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins [sta_pin $iterm]
                }
            }
        }
        return $pins
    }

    # The cell of each buffer of the free branch, one at a time over two
    # rounds, that lands its registers nearest their target. On placement
    # estimates the branch is only aimed, with the mean of its registers
    # TX_FREE_OFFSET after the lanes' registers. On the routed layout its
    # latest register is brought nearest that point without passing it,
    # and never later than TX_FREE_MARGIN short of the insertion limit,
    # since sign-off's extraction and the reroute after this tuning put
    # these registers later than the flow sees them here.
    proc free_tune {block routed} {
        variable drivers
        set registers [free_registers $block]
        set target [expr {[arrival] + $::env(TX_FREE_OFFSET)}]
        if {$routed} {
            set target [expr {min($target, $::env(TX_INSERTION_LIMIT) - $::env(TX_FREE_MARGIN))}]
        }
        for {set round 0} {$round < 2} {incr round} {
            foreach buffer [free_buffers $block] {
                set best [[$buffer getMaster] getName]
                set best_cost [free_cost $registers $target $routed]
                foreach cell $drivers {
                    replace_cell [$buffer getName] $cell
                    set cost [free_cost $registers $target $routed]
                    if {$cost < $best_cost - 0.05} {
                        set best $cell
                        set best_cost $cost
                    }
                }
                replace_cell [$buffer getName] $best
            }
        }
        utl::info FLW 970 [format "free-running registers of the top at %.1f ps, the latest at %.1f ps, target %.1f ps, on %s" \
            [mean_arrival $registers slow] [free_latest $registers] $target \
            [join [lmap buffer [free_buffers $block] {[$buffer getMaster] getName}] {, }]]
    }

    proc free_latest {registers} {
        return [tcl::mathfunc::max {*}[lmap pin $registers {mean_arrival $pin slow}]]
    }

    # on the routed layout any lateness costs more than every earliness
    proc free_cost {registers target routed} {
        if {!$routed} {
            return [expr {abs([mean_arrival $registers slow] - $target)}]
        }
        set miss [expr {[free_latest $registers] - $target}]
        return [expr {$miss > 0 ? 1000 + $miss : -$miss}]
    }

    proc report {block} {
        utl::info FLW 965 [format "%d delay stages at the port, %d at the gates and %d at the lanes: at the slow corner the lanes' registers at %.1f ps and the top's registers at %.1f ps" \
            [llength [stages $block]] [branch_count $block gates] [branch_count $block lanes] [arrival] \
            [mean_arrival [registers] slow]]
    }
}
