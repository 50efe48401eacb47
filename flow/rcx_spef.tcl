# OpenRCX parasitics of a layout in DEF, for the routed clock tuning.
foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Cut resistance comes from the platform's RC settings, where it is given in
# kilo-ohms a cut, since the extraction rules carry none for the vias.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $settings line] >= 0} {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr cuts
    }
}
close $settings
if {!$cuts} {
    error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
