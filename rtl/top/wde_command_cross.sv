// ============================================================================
// wde_command_cross.sv   Fabric command into the core domain
// ============================================================================

module wde_command_cross (
  input  logic fab_clk,
  input  logic fab_clear_n,
  input  logic command_in,
  output logic busy,
  input  logic core_clk,
  input  logic core_clear_n,
  output logic command_out
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // Four-phase handshake, so a reset of either side never repeats a command
  always_ff @(posedge fab_clk) begin
    if (!fab_clear_n) begin
      request <= 1'b0;
    end else if (command_in) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  wde_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_clear_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy = request | acknowledge_sync;

  // ==========================================================================
  // Core side
  // ==========================================================================

  wde_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_clear_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign command_out = request_sync & ~acknowledge;

endmodule
