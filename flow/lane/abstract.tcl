# Block views for the top, one corner a session. The constraints come
# without set_driving_cell, which would otherwise add the port driver into
# every arc of the timing view.
foreach library $::env(ABSTRACT_LIBS) {
    read_liberty $library
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -cell_name rtmr_lane $::env(ABSTRACT_LIB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
