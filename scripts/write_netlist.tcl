# the libraries give the units of the estimated parasitics
foreach library $::env(NETLIST_LIBS) {
    read_liberty $library
}
read_db $::env(NETLIST_ODB)

# taps, fillers and decaps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [string match *WELLTAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)

# parasitics from placement, until extracted ones exist
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
