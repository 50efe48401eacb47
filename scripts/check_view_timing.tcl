source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] liberty_reader.tcl]
source [file join [file dirname [info script]] .. flow view_arcs.tcl]

set corner $env(CHECK_CORNER)
set report [open $env(CHECK_REPORT) w]
set failures {}

proc say {text} {
    puts $::report $text
}

proc fail {text} {
    lappend ::failures $text
}

proc finish {} {
    say ""
    foreach note $::flat_notes {
        if {[string match "parasitics*" $note]} {
            say "note: $note"
        }
    }
    foreach line [concat $::flat_errors $::failures] {
        say "fail: $line"
    }
    if {[llength $::flat_errors] || [llength $::failures]} {
        say "FAIL view timing $::corner"
    } else {
        say "PASS view timing $::corner"
    }
    close $::report
}

say "timing view $env(CHECK_VIEW) against flat timing, corner $corner"
if {[catch {liberty_view_figures $env(CHECK_VIEW) $env(CHECK_TOP)} view]} {
    fail "the view cannot be read: $view"
    finish
    exit
}
lassign $view view_figures view_directions view_loads

# The constraints' input delays are left out while they are read, because
# OpenSTA can neither replace nor unset one with a reference pin, and the
# check sets its own at every input below.
rename set_input_delay constrained_set_input_delay
proc set_input_delay {args} {}
if {$env(CHECK_LEVEL) eq "lane"} {
    read_block_design
    say "lane $env(CHECK_LANE_NETLIST)"
} else {
    set lanes [read_flat_design]
    read_flat_constraints $lanes
    say "top $env(CHECK_TOP_NETLIST), lanes [join $lanes {, }] from $env(CHECK_LANE_NETLIST)"
}
rename set_input_delay {}
rename constrained_set_input_delay set_input_delay

# ports
set flat_directions {}
foreach port [get_ports *] {
    dict set flat_directions [get_full_name $port] [get_property $port direction]
}
foreach name [lsort [dict keys $view_directions]] {
    if {![dict exists $flat_directions $name]} {
        fail "the view has a pin $name that the top lacks"
    } elseif {[dict get $flat_directions $name] ne [dict get $view_directions $name]} {
        fail "$name is [dict get $view_directions $name] in the view and [dict get $flat_directions $name] in the top"
    }
}
foreach name [lsort [dict keys $flat_directions]] {
    if {![dict exists $view_directions $name]} {
        fail "the top has a port $name that the view lacks"
    }
}

# the clock port of each clock, generated ones through their source pin
set port_periods {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        dict set port_periods [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]
    }
}
set clock_ports [dict keys $port_periods]
set clock_port_of {}
foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] in $clock_ports} {
            lappend ports [get_full_name $source]
        } else {
            foreach start [get_fanin -to $source -flat -startpoints_only] {
                if {[get_full_name $start] in $clock_ports} {
                    lappend ports [get_full_name $start]
                }
            }
        }
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] != 1} {
        fail "clock [get_name $clock] comes from [llength $ports] clock ports"
        continue
    }
    dict set clock_port_of [get_name $clock] [lindex $ports 0]
}

proc clock_port {clock} {
    if {$clock eq "" || ![dict exists $::clock_port_of [get_name $clock]]} {
        return ""
    }
    dict get $::clock_port_of [get_name $clock]
}

proc is_sram {pin} {
    string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]
}

# The view is characterized from zero transition at every input, with no
# load beyond each output's own net. Its setup and hold arcs carry the
# capture clock's uncertainty beyond that of the clock port they name, and
# the arcs of inputs under a bound that ignores clock latency carry no
# latency, as the level above needs them.
set_input_transition 0 [all_inputs]
foreach port [all_outputs] {
    set_load 0 $port
}

set flat_figures {}
set estimates {}

# setup and hold at the inputs, with the derates of the constraints
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set level_sdc [expr {$env(CHECK_LEVEL) eq "lane" ? $env(CHECK_LANE_SDC) : $env(CHECK_TOP_SDC)}]
dict for {key figures} [view_input_margins $inputs [view_bounded_inputs $level_sdc]] {
    lassign $key name related type edge
    lassign $figures model target end
    dict set flat_figures [list $name $related $type - $edge] $target
    dict set estimates [list $name $related $type - $edge] [is_sram [get_pins -quiet $end]]
}

# Clock tree and clock to output without derates, as the view gives them.
unset_timing_derate

# clock tree from each clock port to the registers and SRAMs
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set port [clock_port [lindex $clocks 0]]
    if {$port eq ""} {
        continue
    }
    # The clocks have the default waveform, so the falling edge is at half
    # the port clock's period.
    set half [expr {[dict get $port_periods $port] / 2.0}]
    foreach {edge offset} [list rise 0.0 fall $half] {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set early [expr {$early - $offset}]
        set late [expr {$late - $offset}]
        set key [list $port $port min_clock_tree_path early $edge]
        if {![dict exists $flat_figures $key] || $early < [dict get $flat_figures $key]} {
            dict set flat_figures $key $early
            dict set estimates $key [is_sram $pin]
        }
        set key [list $port $port max_clock_tree_path late $edge]
        if {![dict exists $flat_figures $key] || $late > [dict get $flat_figures $key]} {
            dict set flat_figures $key $late
            dict set estimates $key [is_sram $pin]
        }
    }
}

# clock to output, early and late, also where no output delay is set. A
# view has no modes and keeps the arcs that the functional constraints take
# out of setup (the scan outputs), so those exceptions are taken off.
catch {unset_path_exceptions -setup -to [get_ports scan_out*]}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {delay group} {max late min early} {
            foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained] {
                set related [clock_port [get_property $path startpoint_clock]]
                if {$related eq ""} {
                    continue
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                set key [list $name $related rising_edge $group $edge]
                if {[dict exists $flat_figures $key]} {
                    set known [dict get $flat_figures $key]
                    if {$group eq "late" ? $arrival <= $known : $arrival >= $known} {
                        continue
                    }
                }
                dict set flat_figures $key $arrival
                dict set estimates $key [is_sram [get_property $path startpoint]]
            }
        }
    }
}

# comparison, within 1% or 0.5 ps
set tolerance_ps 0.5
set tolerance_share 0.01
set kinds {}
foreach key [lsort -unique [concat [dict keys $view_figures] [dict keys $flat_figures]]] {
    lassign $key pin related type group edge
    set kind "$type [expr {$group eq "-" ? "" : $group}]"
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind [list 0 0.0 ""]
    }
    lassign [dict get $kinds $kind] count worst where
    if {![dict exists $flat_figures $key]} {
        fail "$pin $type $group $edge from $related: the view gives [format %.1f [dict get $view_figures $key]] ps, the flat design no path"
        continue
    }
    if {![dict exists $view_figures $key]} {
        fail "$pin $type $group $edge from $related: the flat design gives [format %.1f [dict get $flat_figures $key]] ps, the view no arc"
        continue
    }
    set flat [dict get $flat_figures $key]
    set difference [expr {[dict get $view_figures $key] - $flat}]
    incr count
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set where "$pin $edge, view [format %.1f [dict get $view_figures $key]] flat [format %.1f $flat]"
    }
    dict set kinds $kind [list $count $worst $where]
    if {abs($difference) > $tolerance_ps && abs($difference) > $tolerance_share * abs($flat)} {
        fail "$pin $type $group $edge from $related: view [format %.1f [dict get $view_figures $key]] ps, flat [format %.1f $flat] ps"
    }
}

say ""
say [format "%-26s %6s %12s  %s" arc compared "worst (ps)" "where"]
dict for {kind figures} $kinds {
    lassign $figures count worst where
    say [format "%-26s %6d %12.2f  %s" $kind $count $worst $where]
}
say "limit: 1% of the flat figure or 0.5 ps, at zero transition and no load beyond each output's own net"

say ""
set estimated [dict keys [dict filter $estimates value 1]]
if {[llength $estimated]} {
    say "estimates, resting on the SRAM's typical-only view:"
    foreach key [lsort $estimated] {
        say "  [join $key]"
    }
} else {
    say "no compared figure ends at an SRAM"
}
finish
