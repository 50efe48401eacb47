include = "signoff/rtmr.limits.toml"
design = "designs/rtmr.json"

# CI points the lane at views of its placed database
[vars]
lane_views = "build/rtmr_lane/views"

[files]
synth = "build/rtmr/synth/rtmr.v"
def = "build/rtmr/final/rtmr.def"
gds = "build/rtmr/final/rtmr.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtmr_func.sdc", "constraints/rtmr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rtmr/views/fakeregfile_32x46.lib", typical = "build/rtmr/views/fakeregfile_32x46.lib", fast = "build/rtmr/views/fakeregfile_32x46.lib" }
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "rtmr_lane"
lef = "$lane_views/rtmr_lane.lef"
gds = "build/rtmr_lane/final/rtmr_lane.gds"
lib = { slow = "$lane_views/rtmr_lane_slow.lib", typical = "$lane_views/rtmr_lane_typical.lib", fast = "$lane_views/rtmr_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the scan outputs low"

# the same transmit budget as at the lane, from the mean arrival of the registers that the tree balances with the lanes' pin registers
[[timing.port]]
name = "phy*_tx_*"
modes = ["func"]
output_ns = [-0.08, 0.32]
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
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "unread_input"
names = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies in bits 31 to 12, so the upper write data and its two byte strobes are not read"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data into the lanes' chain heads, which the lanes take at SI only while scan_en is high; functional mode holds scan_en low and takes the setup checks off the scan ports at both levels, and the scan data is timed in shift mode"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_clkgen.u_reset_sync.catch_reg"]
reason = "transmit reset port, caught without a clock and synchronized by the top's synchronizer"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "rx_rst_n*"]
to = ["u_lane*.tx_rst_n", "u_lane*.rx_rst_n"]
reason = "each lane releases its resets through synchronizers of its own, which the lane level's crossing check holds to the reset scheme"

[[crossing]]
scheme = "other"
from = ["phy*_rx_status", "phy*_rx_data"]
to = ["u_lane*.phy_rx_status", "u_lane*.phy_rx_data"]
reason = "PHY receive inputs go straight to the lane's pin registers on that lane's receive clock, where the lane level times them against the PHY budget; the flat timing check times the whole path"
