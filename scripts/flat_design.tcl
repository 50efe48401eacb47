set flat_scripts [file dirname [file normalize [info script]]]
set flat_notes {}
set flat_errors {}

# The kit's clock gate has its rising arc only under a condition that a
# gate held open by a constant enable never meets, which leaves every
# register behind such a gate untimed. A copy without that condition is read.
proc flat_liberty {path folder} {
    if {![string match *_SEQ_* [file tail $path]]} {
        return $path
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        return $path
    }
    # sessions side by side write their own copy and rename it into place
    file mkdir $folder
    set copy [file join $folder [file tail $path]]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

# commands of an SDC file, comments left out
proc sdc_commands {path} {
    set channel [open $path]
    set commands {}
    set command ""
    while {[gets $channel line] >= 0} {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            lappend commands [string trim $command]
            set command ""
        }
    }
    close $channel
    return $commands
}

proc read_flat_design {} {
    global env flat_notes
    foreach library $env(CHECK_LIBS) {
        read_liberty [flat_liberty $library [file join $env(CHECK_WORK) liberty]]
    }
    read_verilog $env(CHECK_LANE_NETLIST)
    read_verilog $env(CHECK_TOP_NETLIST)
    link_design $env(CHECK_TOP)

    set lanes [lmap cell [get_cells -filter "is_hierarchical==1" *] {get_full_name $cell}]
    if {![llength $lanes]} {
        error "the top holds no lane"
    }
    if {$env(CHECK_LANE_SPEF) eq "" || $env(CHECK_TOP_SPEF) eq ""} {
        lappend flat_notes "no parasitics: wires have no delay"
    } elseif {[info exists env(CHECK_JOINED_SPEF)] && $env(CHECK_JOINED_SPEF) ne ""} {
        read_spef $env(CHECK_JOINED_SPEF)
        lappend flat_notes "parasitics of both levels as joined in $env(CHECK_JOINED_SPEF), not joined here"
    } else {
        # Read a level at a time, a net across a lane's edge would keep
        # only its top part, so the two levels are joined into one file.
        file mkdir $env(CHECK_WORK)
        set joined [file join $env(CHECK_WORK) flat_[pid].spef]
        exec python3 [file join $::flat_scripts flat_spef.py] $env(CHECK_TOP_SPEF) $env(CHECK_LANE_SPEF) $joined {*}$lanes
        read_spef $joined
        file delete $joined
        lappend flat_notes "parasitics $env(CHECK_PARASITICS), both levels joined at the lanes' pins"
    }
    return $lanes
}

# one partition alone, with its own constraints
proc read_block_design {} {
    global env flat_notes
    foreach library $env(CHECK_LIBS) {
        read_liberty [flat_liberty $library [file join $env(CHECK_WORK) liberty]]
    }
    read_verilog $env(CHECK_LANE_NETLIST)
    link_design $env(CHECK_TOP)
    read_spef $env(CHECK_LANE_SPEF)
    lappend flat_notes "parasitics $env(CHECK_PARASITICS)"
    set ::clock_tree_built 1
    foreach path $env(CHECK_LANE_SDC) {
        source $path
    }
    set_propagated_clock [all_clocks]
}

# The lane's generated clocks, as {name {pin patterns}}, found by reading
# its SDC with commands that only record.
namespace eval lane_clocks {
    variable found {}
    proc get_pins {args} {
        return [lindex $args end]
    }
    proc get_ports {args} {
        return [lindex $args end]
    }
    proc create_generated_clock {args} {
        variable found
        dict set found [lindex $args [expr {[lsearch -exact $args -name] + 1}]] [lindex $args end]
    }
}

proc lane_generated_clocks {paths} {
    set lane_clocks::found {}
    foreach path $paths {
        foreach command [sdc_commands $path] {
            if {[string match create_generated_clock* $command]} {
                namespace eval lane_clocks $command
            }
        }
    }
    return $lane_clocks::found
}

# The top's SDC, less the exceptions written for the lanes' timing views
# (they name the lanes' pins, which the flat design times on the
# registers' own clocks) and less what names the PHY ports whose budget
# this check applies itself. Each divided clock also takes the lanes'
# gates of the same clock, so that it stays one clock across the levels.
proc generated_clock_across {lanes lane_clocks args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set objects [lindex $args end]
    if {[dict exists $lane_clocks $name]} {
        foreach lane $lanes {
            foreach pattern [dict get $lane_clocks $name] {
                lappend objects {*}[get_pins $lane/$pattern]
            }
        }
    }
    create_generated_clock {*}[lrange $args 0 end-1] $objects
}

proc read_top_constraints {paths lanes lane_clocks ports} {
    set lane_stem [regsub {\d+$} [lindex $lanes 0] {}]
    set dropped {}
    foreach path $paths {
        foreach command [sdc_commands $path] {
            set uses_dropped 0
            foreach variable $dropped {
                if {[string first "\$$variable" $command] >= 0} {
                    set uses_dropped 1
                }
            }
            if {[string first $lane_stem $command] >= 0 || [regexp $ports $command] || $uses_dropped} {
                if {[regexp {^set\s+(\w+)\s} $command -> variable]} {
                    lappend dropped $variable
                }
                continue
            }
            if {[string match create_generated_clock* $command]} {
                set command "generated_clock_across [list $lanes $lane_clocks] [string range $command 22 end]"
            }
            uplevel #0 $command
            if {[regexp {^source\s+\S*sdc\.tcl$} $command]} {
                set ::flat_lanes $lanes
                proc ::at_mean_arrival {clock} {
                    top_mean_arrival $clock
                }
            }
        }
    }
}

# The top's port budgets count from the mean clock arrival at the top's
# own registers, since the top's sign-off sees the lanes and SRAMs only as
# timing views. The flat design would move that mean to the lanes' many
# registers, so the reference pin is chosen among the top's registers.
proc top_mean_arrival {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set latencies {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[string match fakeregfile* $cell] || [lsearch -exact $::flat_lanes [lindex [split $name /] 0]] >= 0} {
            continue
        }
        if {[lsort -unique [lmap other [get_property $pin clocks] {get_name $other}]] ne [list $clock]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        lappend latencies [list $name [expr {($early + $late) / 2}] $pin]
    }
    if {![llength $latencies]} {
        error "no register of the top is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies {lindex $item 1}]] / [llength $latencies]}]
    set ranked [lmap item $latencies {list [expr {abs([lindex $item 1] - $mean)}] {*}$item}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name latency pin
    set note [format "%s budgets of the top from %s, %.1f ps against a mean of %.1f ps over %d registers" \
        $clock $name $latency $mean [llength $latencies]]
    if {$note ni $::flat_notes} {
        lappend ::flat_notes $note
    }
    list -clock $clock -reference_pin $pin
}

# The lane's own exceptions and clock uncertainty, for each copy, with its
# cells and pins under the copy and its clocks named as in the flat design.
# A lane clock on a port becomes the top's clock on the port that feeds it,
# and a divided clock that the top lacks becomes one clock for each copy.
namespace eval lane_view {
    variable lane ""
    variable clock_names {}

    proc prefixed {patterns} {
        variable lane
        lmap pattern $patterns {string cat $lane / $pattern}
    }
    proc get_cells {args} {
        ::get_cells {*}[lrange $args 0 end-1] [prefixed [lindex $args end]]
    }
    proc get_pins {args} {
        ::get_pins {*}[lrange $args 0 end-1] [prefixed [lindex $args end]]
    }
    proc flat_clock_name {name} {
        variable clock_names
        # the layout tool's own commands look clocks up by their flat names
        # from here too
        if {$name in [dict values $clock_names]} {
            return $name
        }
        if {![dict exists $clock_names $name]} {
            error "lane clock $name has no flat counterpart"
        }
        return [dict get $clock_names $name]
    }
    proc get_clocks {args} {
        ::get_clocks [lmap name [lindex $args end] {flat_clock_name $name}]
    }
    proc all_clocks {} {
        variable clock_names
        ::get_clocks [dict values $clock_names]
    }
    # the top port that feeds a lane port
    proc get_ports {args} {
        variable lane
        set ports {}
        foreach pattern [lindex $args end] {
            foreach pin [::get_pins -quiet $lane/$pattern] {
                foreach start [get_fanin -to $pin -flat -startpoints_only] {
                    if {[llength [::get_ports -quiet [get_full_name $start]]]} {
                        lappend ports {*}[::get_ports [get_full_name $start]]
                    }
                }
            }
        }
        return $ports
    }
    proc create_clock {args} {
        variable lane
        variable clock_names
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        set ports [lmap port [lindex $args end] {get_full_name $port}]
        foreach clock [::all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] in $ports} {
                    dict set clock_names $name [get_name $clock]
                }
            }
        }
    }
    proc create_generated_clock {args} {
        variable lane
        variable clock_names
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        if {[llength [::get_clocks -quiet $name]]} {
            dict set clock_names $name $name
            return
        }
        set flat_name "${lane}_$name"
        set options [lrange $args 0 end-1]
        set options [lreplace $options [lsearch -exact $options -name] [expr {[lsearch -exact $options -name] + 1}] -name $flat_name]
        ::create_generated_clock {*}$options [lindex $args end]
        dict set clock_names $name $flat_name
    }

    # Only the receive PHY budget is the lane's. The top's SDC times every
    # other port, and the lane's other inputs come from the top's registers.
    proc at_mean_arrival {clock} {
        list -clock [flat_clock_name $clock]
    }
    proc set_input_delay {args} {
        set options [lrange $args 0 end-2]
        set delay [lindex $args end-1]
        foreach port [lindex $args end] {
            set name [get_full_name $port]
            if {![string match phy*_rx_* $name]} {
                continue
            }
            set flops [capture_flop $port]
            if {[llength $flops] != 1} {
                lappend ::flat_errors "$name reaches [llength $flops] registers, not exactly one capture flop"
                continue
            }
            ::set_input_delay {*}$options -reference_pin [::get_pins [lindex $flops 0]/CLK] $delay $port
        }
    }
}

proc read_lane_constraints {paths lanes} {
    set kept {^(create_clock|create_generated_clock|set_clock_uncertainty|set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_input_delay|set\s)}
    foreach lane $lanes {
        set lane_view::lane $lane
        set lane_view::clock_names {}
        foreach path $paths {
            foreach command [sdc_commands $path] {
                if {[regexp $kept $command]} {
                    namespace eval lane_view $command
                }
            }
        }
    }
}

# The receive PHY budget refers to the receive clock at each port's
# capture flop, so that flop is each input delay's reference pin.
proc capture_flop {port} {
    set flops {}
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
            lappend flops [get_full_name $cell]
        }
    }
    return [lsort -unique $flops]
}

proc read_flat_constraints {lanes} {
    global env
    if {$env(CHECK_CLOCKS) eq "propagated"} {
        set ::clock_tree_built 1
    }
    set lane_clocks [lane_generated_clocks $env(CHECK_LANE_SDC)]
    if {$env(CHECK_MODE) eq "func"} {
        read_top_constraints $env(CHECK_TOP_SDC) $lanes $lane_clocks {phy\S*_(rx|tx)_}
    } else {
        read_top_constraints $env(CHECK_TOP_SDC) $lanes $lane_clocks {phy\S*_rx_}
    }
    read_lane_constraints $env(CHECK_LANE_SDC) $lanes

    if {$env(CHECK_CLOCKS) eq "propagated"} {
        set_propagated_clock [all_clocks]
    } else {
        lappend ::flat_notes "clocks ideal: there is no clock tree yet"
    }
    if {$env(CHECK_MODE) eq "func"} {
        phy_transmit_budget
    }
}

# The PHY captures the transmit pins with 320 ps of setup and 60 ps of hold
# on a clock that lags tx_clk at the top's port by 595 ps at the slow
# corner and tracks the tree at the others, where it lags by the mean
# arrival at the transmit pin registers (integration notes, PHY timing).
proc phy_transmit_budget {} {
    global env
    set phy_tx [get_ports {phy*_tx_data[*] phy*_tx_ctrl[*]}]
    if {$env(CHECK_CORNER) eq $env(CHECK_SLOW_CORNER)} {
        set lag 595.0
    } else {
        set arrivals {}
        foreach port $phy_tx {
            foreach start [get_fanin -to $port -flat -startpoints_only] {
                set early [get_property $start arrival_min_rise]
                set late [get_property $start arrival_max_rise]
                if {$early ne "" && $late ne ""} {
                    dict set arrivals [get_full_name $start] [expr {($early + $late) / 2.0}]
                }
            }
        }
        if {![dict size $arrivals]} {
            lappend ::flat_errors "no transmit pin register was found"
            return
        }
        set lag [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    }
    set_output_delay -clock tx_clk -max [expr {320.0 - $lag}] $phy_tx
    set_output_delay -clock tx_clk -min [expr {-60.0 - $lag}] $phy_tx
    lappend ::flat_notes [format "PHY capture clock %.1f ps after tx_clk at the top's port" $lag]
}
