# Timing view of the top from flat timing of both levels' routed netlists
# and parasitics, one corner a session. The views written from the top with
# the lanes as timing views lost up to 38 ps on some lane outputs' arcs,
# although the same session timed those paths as flat timing does.
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]
source $env(TIMING_SETTINGS)

set lanes [read_flat_design]
read_flat_constraints $lanes
foreach note $flat_notes {
    puts "note: $note"
}
if {[llength $flat_errors]} {
    error "flat design: [join $flat_errors {; }]"
}

# A view has no modes, so it keeps the scan ports' setup arcs, which the
# functional constraints take out and shift mode needs.
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]

write_timing_model -cell_name rtmr -library_name [file rootname [file tail $env(VIEW_LIB)]] $env(VIEW_LIB)

# The SRAM has a typical view only, which the library says in its comment.
set channel [open $env(VIEW_LIB)]
set text [read $channel]
close $channel
set note "The SRAM instances are timed by a typical-only view with a 10% derate,\
    so every figure that passes through or ends at them is an estimate."
if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
    error "no comment attribute in $env(VIEW_LIB)"
}
set channel [open $env(VIEW_LIB) w]
puts -nonewline $channel $text
close $channel
