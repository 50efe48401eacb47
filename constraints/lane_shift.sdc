# times in ps, loads in fF, as in the cell library

# shift clocks
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

# Shift mode opens every clock gate through its test enable, so the
# transmit domains run from tx_clk and the receive domains from rx_clk.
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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ports, a fifth of the shift period on the outside
source /opt/signoff/sdc.tcl

set rx_in [get_ports {phy_rx_data[*] phy_rx_status[*] scan_in[1]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 2000 $rx_in
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 $rx_in
set_output_delay {*}[at_mean_arrival rx_clk] -max 2000 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival rx_clk] -min 0 [get_ports {scan_out[1]}]

set tx_in [get_ports {div_sync txq_* rxq_skp_cmd_* rxq_restart ctl_* scan_in[0]}]
set_input_delay {*}[at_mean_arrival tx_clk] -max 2000 $tx_in
set_input_delay {*}[at_mean_arrival tx_clk] -min 0 $tx_in

set tx_out [get_ports {phy_tx_data[*] phy_tx_ctrl[*] rxq_valid rxq_word[*] rxq_fill[*] rxq_skp_seq[*] rxq_skp_event[*] rxq_overflow[*] rxq_underflow sts_* scan_out[0]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 2000 $tx_out
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 $tx_out

# Both resets are asynchronous inputs and stay inactive while the chains
# shift, so only their delay is bounded.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]

# The two clock ports stay unrelated in shift, and no chain crosses
# between them, so the crossings keep their functional bounds. These are
# the write pointer and the aligner's lock towards the transmit side.
set_max_delay 3000 -ignore_clock_latency -from [get_clocks rx_clk] \
    -to [get_cells {u_elastic.u_write_code_sync.stage1_reg* u_elastic.u_overflow_code_sync.stage1_reg*}]
set_max_delay 3000 -ignore_clock_latency -from [get_cells u_rx_align.locked_reg*] \
    -to [get_cells u_ctrl.u_status_sync.stage1_reg*]
set_false_path -hold -from [get_clocks rx_clk] \
    -to [get_cells {u_elastic.u_write_code_sync.stage1_reg* u_elastic.u_overflow_code_sync.stage1_reg* u_ctrl.u_status_sync.stage1_reg*}]

# Shift clocks the aligner from rx_clk too, so the PHY status keeps its
# functional bound by its pin register.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_rx_capture.status_reg*] \
    -to [get_cells u_ctrl.u_status_sync.stage1_reg*]

# read pointer, ready and control towards the receive side, as above
set_max_delay 3000 -ignore_clock_latency -from [get_clocks tx_clk] \
    -to [get_cells {u_elastic.u_read_code_sync.stage1_reg* u_elastic.u_ready_sync.stage1_reg* u_rate_sync.stage1_reg* u_clkgen.u_u3_sync.stage1_reg*}]
set_false_path -hold -from [get_clocks tx_clk] \
    -to [get_cells {u_elastic.u_read_code_sync.stage1_reg* u_elastic.u_ready_sync.stage1_reg* u_rate_sync.stage1_reg* u_clkgen.u_u3_sync.stage1_reg*}]

# elastic buffer words, read on the transmit side only behind the pointer
set_max_delay 3000 -ignore_clock_latency -from [get_cells u_elastic.storage*] \
    -to [get_clocks tx_clk]
set_false_path -hold -from [get_cells u_elastic.storage*] -to [get_clocks tx_clk]
