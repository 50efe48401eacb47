source [file join [file dirname [info script]] flat_design.tcl]

set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set report [open $env(CHECK_REPORT) w]

proc say {text} {
    puts $::report $text
}

proc shown {slack} {
    expr {$slack eq "" ? "-" : [format %.1f $slack]}
}

proc path_ends {path} {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# slack and ends of a worst path, at this corner
proc say_path {what worst} {
    if {[llength $worst]} {
        lassign $worst slack start end
        say [format "%-22s %+8.1f ps at %s, from %s to %s" $what $slack $::corner $start $end]
    } else {
        say [format "%-22s %8s" $what "no path"]
    }
}

set lanes [read_flat_design]
read_flat_constraints $lanes

say "flat timing, mode $mode, corner $corner"
say "top $env(CHECK_TOP_NETLIST), lanes [join $lanes {, }] from $env(CHECK_LANE_NETLIST)"
if {$env(CHECK_LANE_SPEF) ne ""} {
    say "parasitics $env(CHECK_TOP_SPEF), lanes $env(CHECK_LANE_SPEF)"
}
say "constraints [join $env(CHECK_TOP_SDC) {, }] with the lanes' [join $env(CHECK_LANE_SDC) {, }]"
set failures {}

# drivers that the parasitics leave out
if {$env(CHECK_LANE_SPEF) ne ""} {
    set annotation_file [file join $env(CHECK_WORK) annotation_${mode}_$corner.txt]
    report_parasitic_annotation -report_unannotated > $annotation_file
    set channel [open $annotation_file]
    set unannotated {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Found (\d+) (.*)\.$} $line -> count what]} {
            lappend flat_notes "$count $what"
        } elseif {[string trim $line] ne ""} {
            lappend unannotated [string trim $line]
        }
    }
    close $channel
    set kinds {}
    set loaded {}
    set on_timed {}

    # A driver whose net reaches no other pin has no wire to extract, and
    # its delay is the cell's own at no load. Paths that pass such a pin
    # (the kit's full adder times SN from its own CON output) leave through
    # the cell, not through the net. A load with a finite arrival time
    # fails. The loads of a constant are traced too, and have none.
    foreach name $unannotated {
        # the report escapes brackets in instance names, and the escaped
        # name is not found
        set name [string map {\\ {}} $name]
        set object [get_ports -quiet [list $name]]
        set cell ""
        if {[llength $object]} {
            set kind "[regsub {\[\d+\]$} $name {}] input port"
        } else {
            set object [get_pins -quiet [list $name]]
            if {![llength $object]} {
                lappend failures "unannotated driver $name is not found in the design"
                continue
            }
            set cell [get_full_name [get_cells -of_objects $object]]
            set library_cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $object]]]
            set kind "[regsub {_ASAP7_75t_\w+$} $library_cell {}] [lindex [split $name /] end] output"
        }
        set level [expr {[lindex [split $name /] 0] in $lanes ? "lanes" : "top"}]

        set loads 0
        set timed 0
        foreach pin [get_fanout -from $object -flat -pin_levels 1 -trace_arcs all] {
            set pin_name [get_full_name $pin]
            if {$pin_name eq $name || ($cell ne "" && [string first $cell/ $pin_name] == 0)} {
                continue
            }
            incr loads
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
                if {[get_property $pin $property] ni {"" INF -INF}} {
                    incr timed
                    lappend failures "$name has no parasitics and drives $pin_name, which is timed"
                    break
                }
            }
        }
        set key [list $kind $level]
        dict incr kinds $key
        dict incr loaded $key [expr {$loads > 0}]
        dict incr on_timed $key [expr {$timed > 0}]
    }
}

# registers without a clock and endpoints without a constraint
set setup_file [file join $env(CHECK_WORK) check_setup_${mode}_$corner.txt]
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > $setup_file
set channel [open $setup_file]
set text [string trim [read $channel]]
close $channel
set unchecked [regexp -all -line {^\S} $text]
say "check_setup: [expr {$text eq "" ? "clean" : "$unchecked warnings"}]"
foreach line [lrange [split $text \n] 0 19] {
    say "  $line"
}
if {$text ne ""} {
    lappend failures "check_setup finds registers without a clock or endpoints without a constraint"
}

# every endpoint
say ""
say [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" violations]
# OpenSTA frees the paths of one search at the next, so each is read at once
set worst_paths {}
foreach {check delay} {setup max hold min} {
    set total 0.0
    set violations 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr violations
    }
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$slack eq "" || [get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set ends [path_ends $path]
            set between "[lindex $ends 0] to [lindex $ends 1]"
        }
    }
    dict set worst_paths $check [expr {$slack eq "" ? {} : [list $slack {*}$ends]}]
    say [format "%-6s %10s %12.1f %10d" $check [shown $slack] $total $violations]
    if {$slack eq ""} {
        lappend failures "no $check path was timed"
    } elseif {$slack < 0} {
        lappend failures "$check slack [shown $slack] ps from $between"
    }
}

# PHY ports against the specification's budgets, in functional mode
if {$mode eq "func"} {
    say ""
    say [format "%-5s %12s %12s %12s %12s %9s" lane "rx setup" "rx hold" "tx setup" "tx hold" untimed]
    set phys [lsort -unique [lmap port [get_ports phy*_rx_data*] {regsub {^(phy\d+)_.*} [get_full_name $port] {\1}}]]
    if {![llength $phys]} {
        lappend failures "the top has no PHY port"
    }
    set least_paths {}
    foreach phy $phys {
        set slacks {}
        set untimed {}
        foreach {direction delay} {rx max rx min tx max tx min} {
            set slacks_of_ports {}
            foreach port [get_ports ${phy}_${direction}_*] {
                set side [expr {$direction eq "rx" ? "-from" : "-to"}]
                set found [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                if {![llength $found]} {
                    lappend untimed [get_full_name $port]
                }
                foreach path $found {
                    set slack [get_property $path slack]
                    lappend slacks_of_ports $slack
                    set group "$direction $delay"
                    if {![dict exists $least_paths $group] || $slack < [lindex [dict get $least_paths $group] 0]} {
                        dict set least_paths $group [list $slack {*}[path_ends $path]]
                    }
                }
            }
            set slack [lindex [lsort -real $slacks_of_ports] 0]
            lappend slacks [shown $slack]
            if {$slack ne "" && $slack < 0} {
                lappend failures "$phy $direction [expr {$delay eq "max" ? "setup" : "hold"}] slack [shown $slack] ps"
            }
        }
        set untimed [lsort -unique $untimed]
        say [format "%-5s %12s %12s %12s %12s %9d" $phy {*}$slacks [llength $untimed]]
        foreach port $untimed {
            lappend failures "$port has no timed path"
        }
    }
}

# worst paths over every endpoint, and the least of each PHY budget
say ""
say_path "worst setup" [dict get $worst_paths setup]
say_path "worst hold" [dict get $worst_paths hold]
if {$mode eq "func"} {
    foreach {group what} {{rx max} "least receive setup" {rx min} "least receive hold" {tx max} "least transmit setup" {tx min} "least transmit hold"} {
        say_path $what [expr {[dict exists $least_paths $group] ? [dict get $least_paths $group] : {}}]
    }
}

# The functional constraints take the setup checks off the scan inputs.
# That holds only where every scan input reaches nothing but SI pins of
# flops whose SE comes from scan_en alone.
if {$mode eq "func"} {
    set scan_ports [get_ports -quiet scan_in*]
    if {![llength $scan_ports]} {
        lappend failures "the top has no scan input"
    }
    set scan_enable [get_ports -quiet scan_en]
    set shown_endpoints 0
    foreach port $scan_ports {
        set endpoints [get_fanout -from $port -flat -endpoints_only]
        if {![llength $endpoints]} {
            lappend failures "[get_full_name $port] reaches no register"
        }
        foreach pin $endpoints {
            set name [get_full_name $pin]
            if {![string match */SI $name]} {
                lappend failures "[get_full_name $port] reaches $name, not a scan input"
                continue
            }
            set enable [get_pins -quiet [string range $name 0 end-3]/SE]
            set sources [lmap start [get_fanin -to $enable -flat -startpoints_only -trace_arcs all] {get_full_name $start}]
            if {[lsort -unique $sources] ne [list scan_en]} {
                lappend failures "$name: SE comes from [join $sources {, }], not from scan_en alone"
            }
            incr shown_endpoints
        }
    }
    say ""
    say "scan inputs: [llength $scan_ports] ports reach $shown_endpoints SI pins"
}

if {[info exists unannotated]} {
    say ""
    say [format "%-32s %-6s %8s %12s %12s" "drivers without parasitics" level count "with loads" "timed loads"]
    foreach key [lsort [dict keys $kinds]] {
        say [format "%-32s %-6s %8d %12d %12d" {*}$key [dict get $kinds $key] [dict get $loaded $key] [dict get $on_timed $key]]
    }
    say [format "%-32s %-6s %8d %12d %12d" total "" [llength $unannotated] \
        [tcl::mathop::+ 0 {*}[dict values $loaded]] [tcl::mathop::+ 0 {*}[dict values $on_timed]]]
}

say ""
foreach note $flat_notes {
    say "note: $note"
}
set reported {}
foreach line [concat $flat_errors $failures] {
    if {$line ni $reported} {
        lappend reported $line
        say "fail: $line"
    }
}
if {[llength $flat_errors] || [llength $failures]} {
    say "FAIL flat $mode $corner"
} else {
    say "PASS flat $mode $corner"
}
close $report
