# ============================================================================
# wde8_stage.toml  Staging buffer at the derivative's eight streams
# ============================================================================

# Release 2.0's staging buffer, its layout and its RTL, with the testbench
# built for eight streams a lane, so that its power and drop are those of the
# derivative's full rate. The derivative's top counts this run.
include = "signoff/wde_stage.limits.toml"
design = "designs/wde8_stage.json"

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
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# State assertions
# They bind into the RTL submodules, which the design's own bench list may
# not do, so they run as a second bench of the same top, on the RTL only.
[[extra_bench]]
top      = "wde_stage_tb"
files    = ["tb/wde8/wde8_tb_pkg.sv", "tb/wde_stage_checks.sv", "tb/wde_stage_tb.sv"]
plusargs = ["+test=fill", "+test=ready +seed=1", "+test=flush", "+test=abort"]

# Planted faults, one for each state assertion, each run in the simulator of
# the own checks on the run of the bench that reaches it
[[fault]]
patch   = "tests/faults/stage_last_row.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=flush +period_ns=1"
says    = "assert_last_row"

[[fault]]
patch   = "tests/faults/stage_target.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_target"

[[fault]]
patch   = "tests/faults/stage_single_port.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_single_port"

[[fault]]
patch   = "tests/faults/stage_one_writer.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_one_writer"

[[fault]]
patch   = "tests/faults/stage_one_full.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_one_full"

[[fault]]
patch   = "tests/faults/stage_refill_after_drain.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_refill_after_drain"

[[fault]]
patch   = "tests/faults/stage_grant_after_release.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_grant_after_release"

[[fault]]
patch   = "tests/faults/stage_fill_granted.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_fill_granted"

[[fault]]
patch   = "tests/faults/stage_no_overflow.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=flush +period_ns=1"
says    = "assert_no_overflow"

[[fault]]
patch   = "tests/faults/stage_tag_before_full.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=fill +period_ns=1"
says    = "assert_tag_before_full"

[[fault]]
patch   = "tests/faults/stage_abort_behind_full.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=abort +period_ns=1"
says    = "assert_abort_behind_full"

[[fault]]
patch   = "tests/faults/stage_pop_entry.patch"
command = "python3 tools/checks_sim.py --top wde_stage_tb --files tests/faults/stage_checks.f +test=abort +period_ns=1"
says    = "assert_pop_entry"
