// ============================================================================
// wde_event_cross.sv   Core event count into the fabric domain
// ============================================================================

module wde_event_cross #(
  parameter int COUNT_BITS = 3,
  parameter bit BATCH      = 1'b0
) (
  input  logic core_clk,
  input  logic core_clear_n,
  input  logic event_in,
  input  logic fab_clk,
  input  logic fab_clear_n,
  output logic event_out,
  output logic event_batch
);

  localparam logic [COUNT_BITS-1:0] FULL = '1;
  localparam int                    TOP  = COUNT_BITS - 1;

  logic [COUNT_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] pending_next;
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  send;
  logic                  batch_ready;
  logic                  batch_send;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Four-phase handshake. A reset of either side only lowers a request or an
  // acknowledge, and neither counts as an event, so a reset never invents one.
  assign send = ~request & ~acknowledge_sync & (pending != '0);

  // With BATCH set, a send while the count is above half its range carries
  // 129 events as one: the single send's own event and the top bit's
  // weight. The count then keeps up with events at any rate that the
  // fabric clock's range allows.
  if (BATCH) begin : g_batch_ready
    assign batch_ready = pending[TOP] & (pending[TOP-1:0] != '0);
  end else begin : g_no_batch
    assign batch_ready = 1'b0;
  end

  assign batch_send = send & batch_ready;

  always_comb begin
    pending_next = pending;
    if (event_in && !send && pending != FULL) begin
      pending_next = pending + 1'b1;
    end else if (!event_in && send) begin
      pending_next = pending - 1'b1;
    end
    if (batch_send) begin
      pending_next[TOP] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      pending <= '0;
      request <= 1'b0;
    end else begin
      pending <= pending_next;
      if (send) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // The batch flag follows the batch condition while no request is up and
  // holds from the send until the request falls. The fabric takes it only
  // with the event, two fabric cycles or more after it settled.
  if (BATCH) begin : g_batch
    always_ff @(posedge core_clk) begin
      if (!request) begin
        event_batch <= batch_ready;
      end
    end
  end else begin : g_single
    assign event_batch = 1'b0;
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
