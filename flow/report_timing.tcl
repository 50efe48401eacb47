foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# worst and total negative setup slack of each capturing clock, in ps
set worst {}
set total {}
foreach clock [all_clocks] {
    dict set worst [get_name $clock] {}
    dict set total [get_name $clock] 0.0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
        continue
    }
    set name [get_name $clock]
    set slack [get_property $path slack]
    if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
    if {$slack < 0} {
        dict set total $name [expr {[dict get $total $name] + $slack}]
    }
}

puts [format "%-14s %10s %12s" clock WNS TNS]
dict for {name slack} $worst {
    puts [format "%-14s %10s %12.1f" $name [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [dict get $total $name]]
}

report_checks -path_delay max -group_path_count 1 -format end
report_design_area
