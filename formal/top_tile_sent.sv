// ============================================================================
// top_tile_sent.sv   Tile-sent event register against its mutated copy
// ============================================================================

// The register and the tile event crossing that takes it, in both clocks.
// The core reset, once asserted, stays low for at least 40 core cycles, and
// me_last is low from the second core edge of the reset on. The fabric side
// and its reset are free.
module top_tile_sent (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic top_rst_n,
  input  logic fab_rst_core_n,
  input  logic fab_clear_n,
  input  logic me_last
);

  localparam int RESET_CYCLES = 40;

  logic tile_sent_q [2];
  logic event_out [2];
  logic core_clear_n;

  assign core_clear_n = top_rst_n & fab_rst_core_n;

  // --------------------------------------------------------------------------
  // Original and mutated register, each with its crossing
  // --------------------------------------------------------------------------

  top_tile_sent_register u_register (
    .core_clk    (core_clk),
    .top_rst_n   (top_rst_n),
    .me_last     (me_last),
    .tile_sent_q (tile_sent_q[0])
  );

  top_tile_sent_register_mutated u_register_mutated (
    .core_clk    (core_clk),
    .top_rst_n   (top_rst_n),
    .me_last     (me_last),
    .tile_sent_q (tile_sent_q[1])
  );

  wde_event_cross #(.COUNT_BITS(3)) u_original (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (tile_sent_q[0]),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (event_out[0]),
    .event_batch  ()
  );

  wde_event_cross #(.COUNT_BITS(3)) u_mutated (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (tile_sent_q[1]),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (event_out[1]),
    .event_batch  ()
  );

  // --------------------------------------------------------------------------
  // Reset length and me_last in reset
  // --------------------------------------------------------------------------

  logic       started = 1'b0;
  logic [5:0] reset_cycles = 6'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (top_rst_n) begin
      reset_cycles <= 6'd0;
    end else if (reset_cycles != 6'd63) begin
      reset_cycles <= reset_cycles + 6'd1;
    end
    reset_seen <= !top_rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!top_rst_n);
      assume (!fab_clear_n);
    end
    if (reset_seen && reset_cycles < 6'(RESET_CYCLES)) begin
      assume (!top_rst_n);
    end
    if (reset_seen && !top_rst_n) begin
      assume (!me_last);
    end
  end

  // --------------------------------------------------------------------------
  // Equal crossing state and output
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (event_out[0] == event_out[1]);
      assert (u_original.pending == u_mutated.pending);
      assert (u_original.request == u_mutated.request);
    end
  end

endmodule
