source [file join [file dirname [info script]] flat_design.tcl]

set corner $env(CHECK_CORNER)
set checks {setup max rise setup max fall hold min rise hold min fall}

# The top splits the PHY receive budget at these pins with a bound from its
# own ports, and the lane level and flat timing judge the rest of it, so the
# two sessions time them against different constraints.
set budgeted {phy_rx_data* phy_rx_status*}

proc start_name {path} {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
        return [get_full_name $start]
    }
    get_full_name [get_cells -of_objects $start]
}

# the top with the lanes as timing views, as its sign-off sees it
if {$env(CHECK_SIDE) eq "views"} {
    foreach library $env(CHECK_LIBS) {
        read_liberty [flat_liberty $library [file join $env(CHECK_WORK) liberty]]
    }
    read_liberty $env(CHECK_VIEW)
    read_verilog $env(CHECK_TOP_NETLIST)
    link_design $env(CHECK_TOP)
    read_spef $env(CHECK_TOP_SPEF)
    set ::clock_tree_built 1
    foreach path $env(CHECK_TOP_SDC) {
        source $path
    }
    set_propagated_clock [all_clocks]

    set lanes [get_cells -filter "ref_name == $env(CHECK_LANE)" *]
    if {![llength $lanes]} {
        error "the top holds no $env(CHECK_LANE)"
    }

    # written under another name first, so that a session cut short leaves no figures
    set channel [open $env(CHECK_FIGURES).part w]
    foreach lane $lanes {
        foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                continue
            }
            set name [get_full_name $pin]
            set port [lindex [split $name /] end]
            if {[llength [lmap pattern $budgeted {expr {[string match $pattern $port] ? 1 : [continue]}}]]} {
                puts $channel [list budgeted $name]
                continue
            }
            foreach {check delay edge} $checks {
                set slack [get_property $pin slack_${delay}_$edge]
                set start ""
                set data_delay 0.0
                if {$slack ne "INF"} {
                    set path [find_timing_paths -${edge}_to $pin -path_delay $delay]
                    set start [start_name $path]
                    set points [get_property $path points]
                    set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                }
                puts $channel [list figure $name $check $edge $slack $start $data_delay]
            }
        }
    }
    close $channel
    file rename -force $env(CHECK_FIGURES).part $env(CHECK_FIGURES)
    exit
}

# flat timing of both levels, and the comparison
set report [open $env(CHECK_REPORT) w]
proc say {text} {
    puts $::report $text
}

proc shown {slack} {
    expr {$slack eq "INF" ? "no path" : [format "%+.1f ps" $slack]}
}

set lanes [read_flat_design]
read_flat_constraints $lanes
say "lane inputs with $env(CHECK_VIEW) in the top against flat timing of both levels, corner $corner"
say "top $env(CHECK_TOP_NETLIST), lanes [join $lanes {, }] from $env(CHECK_LANE_NETLIST)"

set failures $flat_errors
set view_figures {}
set budgeted_pins {}
if {[catch {open $env(CHECK_FIGURES)} channel]} {
    lappend failures "no figures of the top with the lane views: $channel"
} else {
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            budgeted {
                lappend budgeted_pins [lindex $line 1]
            }
            figure {
                lassign $line - name check edge slack start data_delay
                dict set view_figures [list $name $check $edge] [list $slack $start $data_delay]
            }
        }
    }
    close $channel
    if {![dict size $view_figures]} {
        lappend failures "the top with the lane views gave no figure"
    }
}

# the loads of each lane input inside the lane, which carry its paths
proc inside_loads {name} {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        return {}
    }
    get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"
}

# The view changes the load on the top's last driver and replaces the
# lane's paths by one arc, so the limit follows the data path's delay from
# its startpoint to the pin, as the arc check's limit follows the arc.
set tolerance_ps 0.5
set tolerance_share 0.01
set rows {}
set only_views {}
set timed {}
foreach key [lsort [dict keys $view_figures]] {
    lassign $key name check edge
    lassign [dict get $view_figures $key] view_slack view_start data_delay
    set loads [inside_loads $name]
    if {![llength $loads]} {
        if {$view_slack ne "INF"} {
            lappend failures "$name $check $edge: views [shown $view_slack], and the pin has no load inside the lane"
        }
        continue
    }
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set flat_slack INF
    foreach load $loads {
        set slack [get_property $load slack_${delay}_$edge]
        if {$slack ne "INF" && ($flat_slack eq "INF" || $slack < $flat_slack)} {
            set flat_slack $slack
        }
    }
    if {$view_slack eq "INF" && $flat_slack eq "INF"} {
        continue
    }
    dict set timed $name 1

    # a check that only the views make is pessimistic, and one that only
    # the flat design makes is missing from the top's sign-off
    if {$flat_slack eq "INF"} {
        lappend only_views [list $check $name $edge $view_slack]
        continue
    }
    if {$view_slack eq "INF"} {
        set difference 1e9
        set limit 0.0
    } else {
        set difference [expr {$view_slack - $flat_slack}]
        set limit [expr {max($tolerance_ps, $tolerance_share * $data_delay)}]
    }
    lappend rows [list $check $name $edge $view_slack $flat_slack $difference $limit $view_start]
}

say ""
say [format "%-6s %8s %11s %11s  %s" check compared optimistic "worst (ps)" where]
foreach check {setup hold} {
    set compared [lsort -real -decreasing -index 5 [lmap row $rows {expr {[lindex $row 0] eq $check ? $row : [continue]}}]]
    if {![llength $compared]} {
        lappend failures "no $check figure was compared"
        continue
    }
    set beyond [llength [lmap row $compared {expr {[lindex $row 5] > [lindex $row 6] ? 1 : [continue]}}]]
    foreach row [list [lindex $compared 0] [lindex $compared end]] label [list $check ""] count [list [llength $compared] ""] \
            share [list $beyond ""] {
        lassign $row - name edge view_slack flat_slack difference
        set shown_difference [expr {$difference == 1e9 ? "no path" : [format %+.1f $difference]}]
        say [format "%-6s %8s %11s %11s  %s" $label $count $share $shown_difference \
            "$name $edge, views [shown $view_slack] flat [shown $flat_slack]"]
    }
}
say "worst: slack with the views less flat slack, the most optimistic and the most pessimistic figure"
say "limit: optimism of 1% of the data path's delay from its startpoint to the pin, or 0.5 ps"
set untimed [lsort -unique [lmap key [dict keys $view_figures] {expr {[dict exists $timed [lindex $key 0]] ? [continue] : [lindex $key 0]}}]]
say "[llength $budgeted_pins] PHY receive pins left to the lane level and flat timing, [llength $untimed] pins without\
    a timed path in either ([join [lsort -unique [lmap name $untimed {lindex [split $name /] end}]] {, }])"
foreach entry $only_views {
    lassign $entry check name edge view_slack
    say "note: $name $check $edge is timed only with the views, at [shown $view_slack]"
}

# each pin and check where the views are optimistic, at the edge with the
# least flat slack, with its flat path, the most critical first
set reported {}
foreach row [lsort -real -index 4 $rows] {
    lassign $row check name edge view_slack flat_slack difference limit view_start
    if {$difference <= $limit || [dict exists $reported [list $name $check]]} {
        continue
    }
    dict set reported [list $name $check] 1
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set path [find_timing_paths -${edge}_through [get_pins $name] -path_delay $delay]
    set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$difference == 1e9} {
        set amount "no path with the views"
    } else {
        set amount [format "%.1f ps optimistic, limit %.1f ps" $difference $limit]
    }
    lappend failures "$name $check $edge: views [shown $view_slack] from $view_start,\
        flat [shown $flat_slack] from [start_name $path] to $end on $capture, $amount"
}

say ""
foreach note $flat_notes {
    if {[string match "parasitics*" $note]} {
        say "note: $note"
    }
}
foreach line $failures {
    say "fail: $line"
}
if {[llength $failures]} {
    say "FAIL lane inputs $corner"
} else {
    say "PASS lane inputs $corner"
}
close $report
