# Timing and clock figures of a saved stage at the slow and the fast corner
define_corners slow fast
foreach corner {slow fast} {
    foreach library [string map {\n " "} $::env(REPORT_[string toupper $corner]_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics as far as the stage has wires
switch $::env(REPORT_PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef [file rootname $::env(REPORT_FILE)].spef
        write_spef $spef
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
}

# setup and hold of each capturing clock, in ps
proc slack_table {corner side} {
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq ""} {
            set name unclocked
        } else {
            set name [get_name $clock]
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {![dict exists $total $name]} {
            dict set total $name 0.0
        }
        if {$slack < 0} {
            dict set total $name [expr {[dict get $total $name] + $slack}]
        }
    }
    dict for {name slack} $worst {
        puts [format "%-6s %-5s %-14s %9.1f %10.1f" $corner $side $name $slack [dict get $total $name]]
    }
}

puts "corner check clock               WNS        TNS"
foreach corner {slow fast} {
    foreach side {max min} {
        slack_table $corner $side
    }
}

# early, mean and late clock arrival of a group of register clock pins, and
# the spread of the middle of early and late
source [file join [file dirname [info script]] clock_arrival.tcl]

proc latency_line {label corner pins {only ""}} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        dict for {clock times} [clock_arrival $pin $corner] {
            if {$only ne "" && $clock ne $only} {
                continue
            }
            lassign $times first last
            lappend early $first
            lappend late $last
            lappend middle [expr {($first + $last) / 2}]
        }
    }
    if {![llength $middle]} {
        return
    }
    puts [format "%-6s %-22s %5d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $middle] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
}

puts "\ncorner sinks                  count    early     mean     late   spread"
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        latency_line [get_name $clock] $corner [register_clock_pins $clock] [get_name $clock]
    }
    foreach {label pattern} $::env(REPORT_SINKS) {
        latency_line $label $corner [get_pins -quiet $pattern]
    }
}

puts ""
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -scene slow
report_checks -path_delay min -scene fast
report_design_area
