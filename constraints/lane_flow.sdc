# The layout flow leaves scan_en and test_mode free, so that the scan paths
# get hold repair, while each sign-off mode holds them by case analysis.
# Both are static in every mode, so their input delay only puts them on a
# clock, and the bound below replaces the check against it.
set_input_delay 0 -clock tx_clk [get_ports {scan_en test_mode}]
set_max_delay 3000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
