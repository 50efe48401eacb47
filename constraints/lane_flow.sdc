# The layout flow leaves scan_en and test_mode free, so that the scan paths
# get hold repair, while each sign-off mode holds them by case analysis.
# Both are static in every mode, so their input delay only puts them on a
# clock, and the bound below replaces the check against it.
set_input_delay 0 -clock tx_clk [get_ports {scan_en test_mode}]
set_max_delay 3000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Scan shift gives the PHY inputs no minimum delay, against 80 ps in
# functional mode, so the flow repairs their hold against the smaller one.
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 [get_ports {phy_rx_data[*] phy_rx_status[*]}]

# The top times the receive chain's scan output from its own receive clock
# port, 400 ps before the next edge there, with this lane's clock tree and
# the top's port buffer in the path. The flow holds the output 240 ps
# tighter than the lane's own budget, which leaves the top about 15 ps.
set_output_delay {*}[at_mean_arrival rx_clk] -max 640 [get_ports {scan_out[1]}]

# The PHY outputs' hold is checked again at the top, where it has some 70 ps
# to spare, and every ps of hold padding here costs about two of setup at the
# slow corner, which the top lacks. The flow pads them to 5 ps over their
# 80 ps budget rather than to the hold margin of the other paths.
set_output_delay {*}[at_mean_arrival tx_clk] -min -70 [get_ports {phy_tx_data[*] phy_tx_ctrl[*]}]
