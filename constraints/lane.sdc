# times in ps, loads in fF, as in the cell library

# transmit clocks
create_clock -name tx_clk -period 800 [get_ports tx_clk]

# The datapath /2 gate and the control /2 gate open in the same tx_clk
# cycles, so both outputs carry the one clock tx_clk_div2.
create_generated_clock -name tx_clk_div2 -source [get_ports tx_clk] -edges {1 2 5} \
    [get_pins {u_clkgen.u_gate_div2_dp.u_icg/GCLK u_clkgen.u_gate_div2_ctl.u_icg/GCLK}]

# /4 gate output, open in every fourth tx_clk cycle
create_generated_clock -name tx_clk_div4 -source [get_ports tx_clk] -edges {1 2 9} \
    [get_pins u_clkgen.u_gate_div4.u_icg/GCLK]

# receive clocks
create_clock -name rx_clk -period 795.5 [get_ports rx_clk]

# receive /4 gate output, open in every fourth rx_clk cycle
create_generated_clock -name rx_clk_div4 -source [get_ports rx_clk] -edges {1 2 9} \
    [get_pins u_clkgen.u_gate_rx_div4.u_icg/GCLK]

# uncertainty and derates
set_clock_uncertainty -setup 24 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -setup 48 [get_clocks tx_clk_div2]
set_clock_uncertainty -setup 96 [get_clocks tx_clk_div4]
set_clock_uncertainty -setup 95.5 [get_clocks rx_clk_div4]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# PHY receive, referred to rx_clk at the capture registers
set phy_rx [get_ports {phy_rx_data[*] phy_rx_status[*]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 320 $phy_rx
set_input_delay {*}[at_mean_arrival rx_clk] -min 80 $phy_rx

# PHY transmit, referred to the PHY capture clock, which tracks the mean
# arrival at the pin registers; the hold of 60 ps grows by the 20 ps that
# this mean may lead the capture clock
set phy_tx [get_ports {phy_tx_data[*] phy_tx_ctrl[*]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 320 $phy_tx
set_output_delay {*}[at_mean_arrival tx_clk] -min -80 $phy_tx

# lane words, one tx_clk_div4 cycle to the top and on to another lane
set rxq_out [get_ports {rxq_valid rxq_word[*] rxq_fill[*] rxq_skp_seq[*] rxq_skp_event[*] rxq_overflow[*] rxq_underflow}]
set_output_delay {*}[at_mean_arrival tx_clk_div4] -max 2700 $rxq_out
set_output_delay {*}[at_mean_arrival tx_clk_div4] -min 0 $rxq_out

set txq_in [get_ports {txq_valid txq_word[*] rxq_skp_cmd_valid rxq_skp_cmd_insert rxq_skp_cmd_seq[*] rxq_restart}]
set_input_delay {*}[at_mean_arrival tx_clk_div4] -max 2700 $txq_in
set_input_delay {*}[at_mean_arrival tx_clk_div4] -min 0 $txq_in

# control and status, one tx_clk_div2 cycle to or from the top
set ctl_in [get_ports {ctl_rate_10g ctl_x2 ctl_tx_idle ctl_tx_lfps ctl_u3}]
set_input_delay {*}[at_mean_arrival tx_clk_div2] -max 1150 $ctl_in
set_input_delay {*}[at_mean_arrival tx_clk_div2] -min 0 $ctl_in

set sts_out [get_ports {sts_locked sts_cdr_lock sts_elec_idle}]
set_output_delay {*}[at_mean_arrival tx_clk_div2] -max 1150 $sts_out
set_output_delay {*}[at_mean_arrival tx_clk_div2] -min 0 $sts_out

# divider start pulse from the top
set_input_delay {*}[at_mean_arrival tx_clk] -max 475 [get_ports div_sync]
set_input_delay {*}[at_mean_arrival tx_clk] -min 0 [get_ports div_sync]

# scan chains, chain 0 on tx_clk and chain 1 on rx_clk
set_input_delay {*}[at_mean_arrival tx_clk] -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival tx_clk] -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}[at_mean_arrival tx_clk] -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival tx_clk] -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}[at_mean_arrival rx_clk] -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}[at_mean_arrival rx_clk] -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival rx_clk] -min 0 [get_ports {scan_out[1]}]

# Both resets assert asynchronously and release through a synchronizer in
# every domain, so only their delay is bounded and hold does not apply.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]

# elastic buffer pointers and ready
# Each Gray pointer changes one bit per step and reaches the other side
# through a two-flop synchronizer. The bound keeps its bits within one
# receive /4 cycle of each other, and hold has no meaning between the clocks.
set_max_delay 3000 -ignore_clock_latency -from [get_clocks rx_clk_div4] \
    -to [get_cells {u_elastic.u_write_code_sync.stage1_reg* u_elastic.u_overflow_code_sync.stage1_reg*}]
set_false_path -hold -from [get_clocks rx_clk_div4] \
    -to [get_cells {u_elastic.u_write_code_sync.stage1_reg* u_elastic.u_overflow_code_sync.stage1_reg*}]

# read pointer and ready towards the write side, for the same reason
set_max_delay 3000 -ignore_clock_latency -from [get_clocks tx_clk_div4] \
    -to [get_cells {u_elastic.u_read_code_sync.stage1_reg* u_elastic.u_ready_sync.stage1_reg*}]
set_false_path -hold -from [get_clocks tx_clk_div4] \
    -to [get_cells {u_elastic.u_read_code_sync.stage1_reg* u_elastic.u_ready_sync.stage1_reg*}]

# elastic buffer words
# The read side uses an entry only after the synchronized write pointer
# shows it written, two read cycles or more after the write, so the word is
# stable when sampled. The bound keeps the word path within that time.
set_max_delay 3000 -ignore_clock_latency -from [get_cells u_elastic.storage*] \
    -to [get_clocks tx_clk_div4]
set_false_path -hold -from [get_cells u_elastic.storage*] -to [get_clocks tx_clk_div4]

# status synchronizers
# CDR lock and electrical idle can change in the same rx_clk cycle at the
# receive pin register, and each crosses as a level through its own two-flop
# synchronizer on the control /2 clock. Their paths are bounded to 1,000 ps
# so that two bits that change together reach the synchronizer less than
# one 1,600 ps sample apart, leaving 600 ps for the rx_clk and tx_clk_div2
# skews and the flops' setup and hold. A mixed value then lasts one sample,
# and the two-sample filter behind the synchronizer drops it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] \
    -to [get_cells u_ctrl.u_status_sync.stage1_reg*]

# The aligner's lock falls at least one rx_clk cycle after CDR lock and
# rises long after it, so it never changes in the same cycle as the PHY
# status and keeps the bound of the other synchronizers.
set_max_delay 3000 -ignore_clock_latency -from [get_clocks rx_clk_div4] \
    -to [get_cells u_ctrl.u_status_sync.stage1_reg*]
set_false_path -hold -from [get_clocks {rx_clk rx_clk_div4}] \
    -to [get_cells u_ctrl.u_status_sync.stage1_reg*]

# receive-side synchronizers of control
# The rate and U3 are level signals from the control /2 registers, held for
# many receive cycles, each through a two-flop synchronizer.
set_max_delay 3000 -ignore_clock_latency -from [get_clocks tx_clk_div2] \
    -to [get_cells {u_rate_sync.stage1_reg* u_clkgen.u_u3_sync.stage1_reg*}]
set_false_path -hold -from [get_clocks tx_clk_div2] \
    -to [get_cells {u_rate_sync.stage1_reg* u_clkgen.u_u3_sync.stage1_reg*}]
