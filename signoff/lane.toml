include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/rtmr_lane/synth/rtmr_lane.v"
def = "build/rtmr_lane/final/rtmr_lane.def"
gds = "build/rtmr_lane/final/rtmr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc", "constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# top-facing ports: the lane keeps 400 ps of each single-cycle lane-top path (300 ps of div_sync)
[[timing.port]]
name = "txq_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rxq_skp_cmd_*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rxq_restart"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "rxq_*"
modes = ["func"]
output_ns = [0.0, 2.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 1.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 1.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["txq_word[39]"]
reason = "the decode error flag travels with the word for the top's counters; the transmit side sends the EDB symbols that the receiver already put in its place"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_clkgen.u_tx_reset_rx_sync.catch_reg", "u_clkgen.u_tx_reset_sync.catch_reg"]
reason = "transmit reset port, caught without a clock and synchronized on each clock root"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_clkgen.u_rx_reset_sync.catch_reg", "u_clkgen.u_rx_reset_tx_sync.catch_reg"]
reason = "receive reset port, caught without a clock and synchronized on each clock root"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u3"]
reason = "U3 request from the transmit control domain into the receive clock gate enable"
gated_by = ["u_clkgen.rx_hold_reg"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.rate_10g"]
gated_by = ["u_clkgen.rx_hold_reg"]
reason = "rate from the transmit control domain into the aligner; it changes only while the link is in idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_code"]
gated_by = ["u_clkgen.read_hold_reg"]
reason = "elastic buffer write pointer in a reflected Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.overflow_code"]
gated_by = ["u_clkgen.read_hold_reg"]
reason = "elastic buffer overflow count in a 3-bit Gray code, differenced on the read side; the write side steps it at most once per rx_clk_div4 cycle and the read side reports up to two steps per tx_clk_div4 cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.read_code"]
gated_by = ["u_clkgen.write_hold_reg"]
reason = "elastic buffer read pointer in a reflected Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.read_ready"]
gated_by = ["u_clkgen.write_hold_reg"]
reason = "the read side's ready after reset, a level that stays high until the next reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_align.locked_reg", "u_rx_capture.status_reg"]
gated_by = ["u_clkgen.divided_hold_reg"]
reason = "aligner lock and PHY status levels into the never-stopped /2 control domain"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage"]
reason = "elastic buffer words, read only where the synchronized write pointer shows them written"
