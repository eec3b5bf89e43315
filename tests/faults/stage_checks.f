// ============================================================================
// stage_checks.f   Staging bench sources with the state assertions
// ============================================================================

-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/macros/fakeram_256x64.sv
rtl/common/wde_bank_ram.sv
rtl/common/wde_clock_gate.sv
rtl/common/wde_fifo_ram.sv
rtl/common/wde_sync.sv
rtl/stage/wde_stage_bank.sv
rtl/stage/wde_stage_control.sv
rtl/stage/wde_stage_output.sv
rtl/stage/wde_stage_port.sv
rtl/stage/wde_stage_tags.sv
rtl/stage/wde_stage.sv
tb/wde_tb_pkg.sv
tb/wde_stage_checks.sv
tb/wde_stage_tb.sv
