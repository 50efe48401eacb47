# Block views for the top, one corner a session, as with several corners
# loaded every view would get the slow clock-to-output. The constraints come
# without set_driving_cell, which would otherwise add the port driver into
# every arc of the timing view.
read_db $::env(ABSTRACT_ODB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

if {[info exists ::env(ABSTRACT_LIB)]} {
    source [file join [file dirname [info script]] .. view_arcs.tcl]
    source $::env(TIMING_SETTINGS)
    foreach library $::env(ABSTRACT_LIBS) {
        read_liberty $library
    }

    # The writer sets its own delay at every input, and the arcs below are
    # timed from the inputs at zero, so the constraints are read without
    # their input delays.
    set constraints [file rootname $::env(ABSTRACT_LIB)].sdc
    set channel [open $::env(ABSTRACT_SDC)]
    set kept [open $constraints w]
    set command ""
    while {[gets $channel line] >= 0} {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            continue
        }
        if {![regexp {^\s*set_input_delay\s} $command]} {
            puts -nonewline $kept $command
        }
        set command ""
    }
    close $channel
    close $kept
    read_sdc $constraints

    # a placed database has no tree and no wires, for the views that CI uses
    if {[info exists ::env(ABSTRACT_PLACED)]} {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    } else {
        set_propagated_clock [all_clocks]
        extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    }
    write_timing_model -cell_name rtmr_lane -library_name [file rootname [file tail $::env(ABSTRACT_LIB)]] \
        $::env(ABSTRACT_LIB)

    # each input against its capture clock
    set clock_ports [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? [continue] : [get_full_name [get_property $clock sources]]}}]
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    view_capture_arcs $::env(ABSTRACT_LIB) rtmr_lane $inputs [view_bounded_inputs $::env(ABSTRACT_SDC)]
}
