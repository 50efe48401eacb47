# Setup and hold arcs of the top's timing view from flat timing in the
# sign-off timer, one corner a session. The layout tool's own figures for
# some AXI4-Lite inputs differ from it by up to 12 ps (an AO32x1 on the
# handshake paths is 6 ps faster there), so every input arc is set from
# this session, against its capture clock as the lanes' views are.
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]
source [file join [file dirname [info script]] .. view_arcs.tcl]

# The arcs are timed from the inputs at zero, so the constraints are read
# without their input delays.
rename set_input_delay constrained_set_input_delay
proc set_input_delay {args} {}
set lanes [read_flat_design]
read_flat_constraints $lanes
rename set_input_delay {}
rename constrained_set_input_delay set_input_delay
if {[llength $flat_errors]} {
    error "flat design: [join $flat_errors {; }]"
}
set_input_transition 0 [all_inputs]

set clock_ports [lmap clock [all_clocks] {expr {[get_property $clock is_generated] ? [continue] : [get_full_name [get_property $clock sources]]}}]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
view_capture_arcs $env(VIEW_LIB) rtmr $inputs [view_bounded_inputs $env(CHECK_TOP_SDC)]
