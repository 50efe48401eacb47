# setup and hold slack of every endpoint at both corners, on a routed
# database with the parasitics that its stage report extracted
define_corners slow fast
foreach corner {slow fast} {
    foreach library [string map {\n " "} $::env(REPORT_[string toupper $corner]_LIBS)] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
}

set count 0
set channel [open $::env(REPORT_FILE).part w]
foreach corner {slow fast} {
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts $channel [format "%s %s %s %.1f" $corner $side \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            incr count
        }
    }
}
close $channel
if {$count == 0} {
    utl::error FLW 997 "no timed endpoint"
}
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
