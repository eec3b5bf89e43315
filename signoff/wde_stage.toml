# ============================================================================
# wde_stage.toml   Sign-off configuration of the staging buffer
# ============================================================================
include = "signoff/wde_stage.limits.toml"
design = "designs/wde_stage.json"

[files]
synth = "build/synth/wde_stage/wde_stage.v"
def   = "build/layout/wde_stage/final.def"
gds   = "build/layout/wde_stage/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/wde_stage.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/wde_stage.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets
[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "buf_go"
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "me_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "core_rst_n"
input_ns = [0.065, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
