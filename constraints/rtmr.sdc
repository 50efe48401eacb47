# times in ps, loads in fF, as in the cell library

# transmit clocks
create_clock -name tx_clk -period 800 [get_ports tx_clk]

# top /2 gate output, open in every second tx_clk cycle
create_generated_clock -name tx_clk_div2 -source [get_ports tx_clk] -edges {1 2 5} \
    [get_pins u_clkgen.u_gate_div2.u_icg/GCLK]

# top /4 gate output, open in every fourth tx_clk cycle
create_generated_clock -name tx_clk_div4 -source [get_ports tx_clk] -edges {1 2 9} \
    [get_pins u_clkgen.u_gate_div4.u_icg/GCLK]

# receive clocks, one for each lane
create_clock -name rx_clk0 -period 795.5 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 795.5 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 795.5 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 795.5 [get_ports rx_clk3]

# uncertainty and derates
set_clock_uncertainty -setup 24 [get_clocks {tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 48 [get_clocks tx_clk_div2]
set_clock_uncertainty -setup 96 [get_clocks tx_clk_div4]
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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# AXI4-Lite from the fabric across the die
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}[at_mean_arrival tx_clk_div2] -max 880 $axi_in
set_input_delay {*}[at_mean_arrival tx_clk_div2] -min 0 $axi_in

set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}[at_mean_arrival tx_clk_div2] -max 880 $axi_out
set_output_delay {*}[at_mean_arrival tx_clk_div2] -min 0 $axi_out

set_output_delay {*}[at_mean_arrival tx_clk] -max 880 [get_ports axi_phase]
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 [get_ports axi_phase]

# The fabric samples axi_phase two tx_clk cycles after its launch, as the
# interface reference states, and the testbench asserts that it is high in
# exactly the first tx_clk cycle of every tx_clk_div2 cycle.
set_multicycle_path -setup 2 -to [get_ports axi_phase]
set_multicycle_path -hold 1 -to [get_ports axi_phase]

# PHY transmit, referred to the PHY capture clock, which lags tx_clk at this
# port by 595 ps at the slow corner and tracks the tree over corners. The
# top's registers stand in for it, as the tree puts them a little after the
# lanes' transmit pin registers, and as in the lanes the hold of 60 ps grows
# by the 20 ps that those registers may lead it.
set phy_tx [get_ports {phy*_tx_data[*] phy*_tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 320 $phy_tx
set_output_delay {*}[at_mean_arrival tx_clk] -min -80 $phy_tx

# The receive budget counts from the capture registers inside the lanes,
# which only the lane level sees, so here the ports only have to reach the
# lanes below them: 150 ps for the port buffer, the wire and the setup that
# the lane's view gives at its pin. Their hold is the lane's, judged at the
# lane level and by the flat timing across the hierarchy.
set_max_delay 150 -ignore_clock_latency -from [get_ports {phy*_rx_data[*] phy*_rx_status[*]}] \
    -to [get_pins {u_lane*/phy_rx_data[*] u_lane*/phy_rx_status[*]}]
set_false_path -hold -from [get_ports {phy*_rx_data[*] phy*_rx_status[*]}]

# scan chains, where lane i has 2i on tx_clk and 2i+1 on its receive clock and
# the top's own are 8 and 9
set_input_delay {*}[at_mean_arrival tx_clk] -max 400 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
set_input_delay {*}[at_mean_arrival tx_clk] -min 0 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 400 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
foreach lane {0 1 2 3} {
    set chain [expr {2 * $lane + 1}]
    set_input_delay -clock rx_clk$lane -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock rx_clk$lane -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock rx_clk$lane -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock rx_clk$lane -min 0 [get_ports "scan_out\[$chain\]"]
}

# lane words and SKP commands
# The lane's timing view relates these pins to its tx_clk pin, while the
# registers behind them run on the lane's tx_clk_div4, which rises with
# every fourth tx_clk edge in phase with the top's own. A path from a lane's
# word out to another lane's word in therefore has four tx_clk cycles, as in
# the flat netlist, where the flat timing across the hierarchy checks the
# same paths on the registers' own clocks.
set lane_word_out [get_pins {u_lane*/rxq_valid u_lane*/rxq_word[*] u_lane*/rxq_fill[*] u_lane*/rxq_skp_seq[*] u_lane*/rxq_skp_event[*] u_lane*/rxq_overflow[*] u_lane*/rxq_underflow}]
set lane_word_in [get_pins {u_lane*/txq_valid u_lane*/txq_word[*] u_lane*/rxq_skp_cmd_* u_lane*/rxq_restart}]
set_multicycle_path -setup 4 -through $lane_word_out -to $lane_word_in
set_multicycle_path -hold 3 -through $lane_word_out -to $lane_word_in

# top tx_clk_div4 registers into the lanes' word inputs, for the same reason
set_multicycle_path -setup -end 4 -from [get_clocks tx_clk_div4] -to $lane_word_in
set_multicycle_path -hold -end 3 -from [get_clocks tx_clk_div4] -to $lane_word_in

# lanes' word outputs into the top's tx_clk_div4 registers, for the same reason
set_multicycle_path -setup -start 4 -through $lane_word_out -to [get_clocks tx_clk_div4]
set_multicycle_path -hold -start 3 -through $lane_word_out -to [get_clocks tx_clk_div4]

# lane control and status
# These pins belong to the lane's control tx_clk_div2, which rises with
# every second tx_clk edge, in phase with the top's tx_clk_div2, so each
# path between them and the top's tx_clk_div2 registers has two tx_clk
# cycles. The flat timing checks them too.
set_multicycle_path -setup -end 2 -from [get_clocks tx_clk_div2] -to [get_pins u_lane*/ctl_*]
set_multicycle_path -hold -end 1 -from [get_clocks tx_clk_div2] -to [get_pins u_lane*/ctl_*]

# lane status into the top's tx_clk_div2 registers, for the same reason
set_multicycle_path -setup -start 2 -through [get_pins u_lane*/sts_*] -to [get_clocks tx_clk_div2]
set_multicycle_path -hold -start 1 -through [get_pins u_lane*/sts_*] -to [get_clocks tx_clk_div2]

# The resets assert asynchronously and release through a synchronizer in
# every domain of the top and the lanes, so only their delay is bounded.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
