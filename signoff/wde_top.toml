# ============================================================================
# wde_top.toml   Sign-off configuration of the top level
# ============================================================================
include = "signoff/wde_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wde_top/wde_top.v"
def   = "build/layout/wde_top/final.def"
gds   = "build/layout/wde_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/wde_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/wde_top.sdc"]

# Partitions and macros
[[macro]]
name = "wde_lane"

[[macro]]
name = "wde_stage"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port budgets beside the locked ones
[[timing.port]]
name      = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_*"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["axi_*", "rt_*", "ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "me_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3
