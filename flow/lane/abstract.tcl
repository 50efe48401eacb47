# Block views for the top, one corner a session, as with several corners
# loaded every view would get the slow clock-to-output. The constraints come
# without set_driving_cell, which would otherwise add the port driver into
# every arc of the timing view.
read_db $::env(ABSTRACT_ODB)

if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

if {[info exists ::env(ABSTRACT_LIB)]} {
    foreach library $::env(ABSTRACT_LIBS) {
        read_liberty $library
    }
    read_sdc $::env(ABSTRACT_SDC)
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
}
