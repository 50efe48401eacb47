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
