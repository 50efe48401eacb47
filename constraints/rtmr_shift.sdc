# times in ps, loads in fF, as in the cell library

# shift clocks
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name rx_clk0 -period 10000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 10000 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 10000 [get_ports rx_clk3]

# Shift mode opens every clock gate through its test enable, so the
# transmit domains run from tx_clk and each lane's receive domain from its
# own receive clock.
set_case_analysis 1 [get_ports scan_en]

# Shift mode has every reset synchronizer follow its reset port.
set_case_analysis 1 [get_ports test_mode]

# uncertainty and derates
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports axi_*]

# ports, a fifth of the shift period on the outside
source /opt/signoff/sdc.tcl

set tx_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
set_input_delay {*}[at_mean_arrival tx_clk] -max 2000 $tx_in
set_input_delay {*}[at_mean_arrival tx_clk] -min 0 $tx_in

set tx_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_phase phy*_tx_data[*] phy*_tx_ctrl[*] scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 2000 $tx_out
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $tx_out

foreach lane {0 1 2 3} {
    set chain [expr {2 * $lane + 1}]
    set_input_delay -clock rx_clk$lane -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock rx_clk$lane -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock rx_clk$lane -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock rx_clk$lane -min 0 [get_ports "scan_out\[$chain\]"]
}

# The receive budget counts from the capture registers inside the lanes,
# which only the lane level sees, so here the ports only have to reach the
# lanes below them: 150 ps for the port buffer, the wire and the setup that
# the lane's view gives at its pin. Their hold is the lane's, judged at the
# lane level and by the flat timing across the hierarchy.
set_max_delay 150 -ignore_clock_latency -from [get_ports {phy*_rx_data[*] phy*_rx_status[*]}] \
    -to [get_pins {u_lane*/phy_rx_data[*] u_lane*/phy_rx_status[*]}]
set_false_path -hold -from [get_ports {phy*_rx_data[*] phy*_rx_status[*]}]

# Both resets are asynchronous inputs and stay inactive while the chains
# shift, so only their delay is bounded.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
