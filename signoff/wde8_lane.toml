# ============================================================================
# wde8_lane.toml  Sign-off configuration of the eight-stream lane
# ============================================================================
include = "signoff/wde8_lane.limits.toml"
design = "designs/wde8_lane.json"

[files]
synth = "build/synth/wde8_lane/wde8_lane.v"
def   = "build/layout/wde8_lane/final.def"
gds   = "build/layout/wde8_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/wde8_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/wde8_lane.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[timing.port]]
name = ["in_valid", "in_data"]
input_ns = [0.010, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["in_credit", "sts_*"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
input_ns = [0.035, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "buf_go"
input_ns = [0.025, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
input_ns = [0.010, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
