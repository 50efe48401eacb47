set_thread_count $env(SYNTH_THREADS)

foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

# Registers keep their RTL names and none is merged or dropped for being
# constant or equal, so that the layout can be matched to the RTL register
# by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module [split [string trim $env(SYNTH_BLACKBOX)]] {
    lappend blackboxes -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) {*}$blackboxes {*}$env(SYNTH_RTL)
link_design

# The always-open clock gates only balance their branch against the gated
# ones, and synthesis would otherwise replace them by a wire.
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

foreach constraints $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $constraints
}

file mkdir $env(SYNTH_STAGES)
synthesize -stages $env(SYNTH_STAGES)

report_results
report_cell_usage
report_design_area
write_netlist $env(SYNTH_NETLIST)
