source [file join [file dirname [info script]] flat_design.tcl]

set level $env(CHECK_LEVEL)
set corner $env(CHECK_CORNER)
set report [open $env(CHECK_REPORT) w]
set failures {}

proc say {text} {
    puts $::report $text
}

proc ps {value} {
    format %.1f $value
}

# Latency is the arrival of the register's rising clock edge from the
# clock port, midway between the early and the late arrival.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Clock buffers and the largest load of one clock net, found by walking
# each clock network forward from its port through buffers and gates.
proc net_loads {net} {
    set loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_top_level_port] && [$pin is_leaf] && [$pin is_load]} {
            lappend loads $pin
        }
    }
    $iterator finish
    return $loads
}

proc clock_network {port} {
    set buffers 0
    set largest 0
    set nets [list [get_nets $port]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        set loads [net_loads $net]
        set largest [expr {max($largest, [llength $loads])}]
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
                incr buffers
            } elseif {!([regexp {^ICG} $master] && [get_name $pin] eq "CLK")} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    list $buffers $largest
}

proc require_tree {ports} {
    set total 0
    foreach port $ports {
        lassign [clock_network $port] buffers largest
        say "clock network of $port: $buffers buffers, largest net $largest loads"
        incr total $buffers
    }
    if {$total == 0} {
        lappend ::failures "there is no clock tree: no clock net has a buffer, so no latency below is a tree's"
    }
}

# register and SRAM clock pins by clock, as {clock {pin latency}}
proc sinks {} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set value [latency $pin]
        if {$value ne ""} {
            dict set found [get_name [lindex $clocks 0]] $pin $value
        }
    }
    return $found
}

proc spread {latencies} {
    set values [dict values $latencies]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc through_divider {clock} {
    regexp {_div\d+$} $clock
}

# skew and insertion of each domain, against the partition's limits
proc domain_table {found insertion divided skew_limit} {
    say [format "%-22s %7s %10s %10s %9s %10s" domain sinks "min (ps)" "max (ps)" "skew" "limit"]
    dict for {clock latencies} $found {
        lassign [spread $latencies] low high
        set limit [expr {[through_divider $clock] ? $divided : $insertion}]
        say [format "%-22s %7d %10s %10s %9s %10s" $clock [dict size $latencies] [ps $low] [ps $high] [ps [expr {$high - $low}]] "$limit, $skew_limit"]
        if {$high > $limit} {
            set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
            lappend ::failures "$clock insertion [ps $high] ps over $limit ps, latest [get_full_name $latest]"
        }
        if {$skew_limit ne "-" && $high - $low > $skew_limit} {
            lappend ::failures "$clock skew [ps [expr {$high - $low}]] ps over $skew_limit ps"
        }
    }
}

if {$level eq "lane"} {
    say "clock tree of the lane, corner $corner, $env(CHECK_LANE_NETLIST)"
    foreach library $env(CHECK_LIBS) {
        read_liberty [flat_liberty $library [file join $env(CHECK_WORK) liberty]]
    }
    read_verilog $env(CHECK_LANE_NETLIST)
    link_design $env(CHECK_LANE)
    if {$env(CHECK_LANE_SPEF) eq ""} {
        lappend flat_notes "no parasitics: wires have no delay"
    } else {
        read_spef $env(CHECK_LANE_SPEF)
        lappend flat_notes "parasitics $env(CHECK_PARASITICS)"
    }
    set ::clock_tree_built 1
    foreach path $env(CHECK_LANE_SDC) {
        source $path
    }
    set_propagated_clock [all_clocks]
    require_tree [lmap clock [all_clocks] {
        expr {[get_property $clock is_generated] ? [continue] : [get_full_name [lindex [get_property $clock sources] 0]]}
    }]

    say ""
    say "insertion from the lane's clock pins and skew within each domain"
    domain_table [sinks] 350 420 80
} else {
    say "clock tree across the levels, corner $corner, top $env(CHECK_TOP_NETLIST) and lanes $env(CHECK_LANE_NETLIST)"
    set env(CHECK_CLOCKS) propagated
    set lanes [read_flat_design]
    read_flat_constraints $lanes
    require_tree [list tx_clk]

    set found [sinks]
    set tx_found [dict filter $found key tx_clk*]

    say ""
    say "insertion from the top's tx_clk port, every level"
    domain_table $tx_found 595 714 -

    # Transmit pin registers, each lane's mean at the slow corner. The skew
    # report lists them and leaves their judgement to the clock check.
    set skew_only [expr {[info exists env(CHECK_LIMITS)] && $env(CHECK_LIMITS) eq "skew"}]
    say ""
    say [format "%-8s %9s %10s %10s %10s" lane registers "mean (ps)" "min (ps)" "max (ps)"]
    set pin_registers {}
    foreach port [lsort -dictionary [lmap port [get_ports phy*_tx_*] {get_full_name $port}]] {
        set phy [regsub {_.*} $port {}]
        foreach start [get_fanin -to [get_ports $port] -flat -startpoints_only] {
            set value [latency $start]
            if {$value ne ""} {
                dict set pin_registers $phy [get_full_name $start] $value
            }
        }
    }
    if {![dict size $pin_registers]} {
        lappend failures "no transmit pin register was found"
    }
    dict for {phy registers} $pin_registers {
        set values [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        say [format "%-8s %9d %10s %10s %10s" $phy [llength $values] [ps $mean] [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]]
        if {$corner eq $env(CHECK_SLOW_CORNER) && ($mean < 575.0 || $mean > 595.0) && !$skew_only} {
            lappend failures "$phy transmit pin registers' mean arrival [ps $mean] ps outside 575 to 595 ps"
        }
    }

    # Every register pair joined by a functional path whose two registers
    # are on different clocks of one family (the transmit clocks, or one
    # lane's receive clocks) or on different levels, with the capture
    # register's latency less the launch register's. Scan inputs are left
    # out, since the chains shift with every gate open on one clock port.
    set level_of {}
    set latency_of {}
    set clock_of {}
    dict for {clock latencies} $found {
        dict for {pin value} $latencies {
            set name [get_full_name $pin]
            dict set latency_of $name $value
            dict set clock_of $name $clock
            set owner [lindex [split $name /] 0]
            dict set level_of $name [expr {$owner in $lanes ? $owner : "top"}]
        }
    }
    set crossings {}
    dict for {name capture_clock} $clock_of {
        set capture_family [expr {[string match tx_clk* $capture_clock] ? "tx" : [dict get $level_of $name]}]
        set cell [get_cells -of_objects [get_pins $name]]
        foreach data [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_name $data] in {CLK SE SI}} {
                continue
            }
            foreach start [get_fanin -to $data -flat -startpoints_only] {
                set start_name [get_full_name $start]
                if {![dict exists $clock_of $start_name] || $start_name eq $name} {
                    continue
                }
                set launch_clock [dict get $clock_of $start_name]
                set launch_family [expr {[string match tx_clk* $launch_clock] ? "tx" : [dict get $level_of $start_name]}]
                if {$launch_family ne $capture_family} {
                    continue
                }
                set from_level [dict get $level_of $start_name]
                set to_level [dict get $level_of $name]
                if {$launch_clock eq $capture_clock && $from_level eq $to_level} {
                    continue
                }
                set kind [format "%s to %s" $launch_clock $capture_clock]
                if {$from_level ne $to_level} {
                    append kind [expr {$from_level eq "top" ? ", top to lane" : $to_level eq "top" ? ", lane to top" : ", lane to lane"}]
                }
                set skew [expr {[dict get $latency_of $name] - [dict get $latency_of $start_name]}]
                if {![dict exists $crossings $kind] || abs($skew) > abs([lindex [dict get $crossings $kind] 1])} {
                    dict set crossings $kind [list [expr {[dict exists $crossings $kind] ? [lindex [dict get $crossings $kind] 0] + 1 : 1}] $skew "$start_name to $name"]
                } else {
                    dict set crossings $kind [lreplace [dict get $crossings $kind] 0 0 [expr {[lindex [dict get $crossings $kind] 0] + 1}]]
                }
            }
        }
    }
    say ""
    say "skew at crossing register pairs, capture less launch latency, limit 100 ps"
    say [format "%-46s %7s %10s  %s" crossing pairs "skew (ps)" "worst pair"]
    foreach kind [lsort [dict keys $crossings]] {
        lassign [dict get $crossings $kind] pairs skew between
        say [format "%-46s %7d %10s  %s" $kind $pairs [ps $skew] $between]
        if {abs($skew) > 100.0} {
            lappend failures "$kind skew [ps $skew] ps over 100 ps"
        }
    }
    if {![dict size $crossings]} {
        lappend failures "no crossing register pair was found"
    }

    # skew report only: each domain within each partition
    if {$skew_only} {
        set partitions {}
        dict for {name clock} $clock_of {
            dict set partitions [dict get $level_of $name] $clock $name [dict get $latency_of $name]
        }
        say ""
        say "skew within each domain of each partition, limit 80 ps"
        say [format "%-10s %-22s %7s %10s %10s %9s" partition domain sinks "min (ps)" "max (ps)" "skew (ps)"]
        foreach partition [lsort -dictionary [dict keys $partitions]] {
            dict for {clock latencies} [dict get $partitions $partition] {
                lassign [spread $latencies] low high
                say [format "%-10s %-22s %7d %10s %10s %9s" $partition $clock [dict size $latencies] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
                if {$high - $low > 80.0} {
                    lappend failures "$clock in $partition skew [ps [expr {$high - $low}]] ps over 80 ps"
                }
            }
        }
        if {[dict size $partitions] != [llength $lanes] + 1} {
            lappend failures "sinks found in [dict size $partitions] partitions, not [expr {[llength $lanes] + 1}]"
        }
    }
}

say ""
foreach note $flat_notes {
    if {[string match "parasitics*" $note]} {
        say "note: $note"
    }
}
foreach line [concat $flat_errors $failures] {
    say "fail: $line"
}
if {[llength $flat_errors] || [llength $failures]} {
    say "FAIL clocks $level $corner"
} else {
    say "PASS clocks $level $corner"
}
close $report
