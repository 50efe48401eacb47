include = "signoff/rtmr.limits.toml"
design = "designs/rtmr.json"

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
lef = "build/rtmr_lane/views/rtmr_lane.lef"
gds = "build/rtmr_lane/final/rtmr_lane.gds"
lib = { slow = "build/rtmr_lane/views/rtmr_lane_slow.lib", typical = "build/rtmr_lane/views/rtmr_lane_typical.lib", fast = "build/rtmr_lane/views/rtmr_lane_fast.lib" }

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
