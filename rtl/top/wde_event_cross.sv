// ============================================================================
// wde_event_cross.sv   Core event count into the fabric domain
// ============================================================================

module wde_event_cross #(
  parameter int COUNT_BITS = 3
) (
  input  logic core_clk,
  input  logic core_clear_n,
  input  logic event_in,
  input  logic fab_clk,
  input  logic fab_clear_n,
  output logic event_out
);

  localparam logic [COUNT_BITS-1:0] FULL = '1;

  logic [COUNT_BITS-1:0] pending;
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  send;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Four-phase handshake. A reset of either side only lowers a request or an
  // acknowledge, and neither counts as an event, so a reset never invents one.
  assign send = ~request & ~acknowledge_sync & (pending != '0);

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      pending <= '0;
      request <= 1'b0;
    end else begin
      if (event_in && !send && pending != FULL) begin
        pending <= pending + 1'b1;
      end else if (!event_in && send) begin
        pending <= pending - 1'b1;
      end
      if (send) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  wde_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_clear_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  wde_sync #(.WIDTH(1)) u_request_sync (
    .clk   (fab_clk),
    .rst_n (fab_clear_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_clear_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign event_out = request_sync & ~acknowledge;

endmodule
