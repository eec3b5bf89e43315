// ============================================================================
// wde_stage_port.sv   Lane write port input register and row count
// ============================================================================

module wde_stage_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [1:0]   wr_slot,
  input  logic         wr_last,
  input  logic         flush_request,
  input  logic         flush_apply,
  input  logic         fill_next,
  output logic [7:0]   target,
  output logic [1:0]   finish,
  output logic [127:0] data,
  output logic [7:0]   row
);

  logic       gated_clk;
  logic       valid;
  logic       accept;
  logic       parity;
  logic       parity_next;
  logic       last;

  // Input register
  wde_clock_gate u_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= wr_data;
    last <= wr_last;
  end

  // Words at the pins in the flush cycle and the cycle after it belong to the
  // flushed tile, because no buf_go of the new tile can have reached the lane
  // yet. Drop them so that a lane with a registered flush is covered too.
  assign accept = wr_valid & ~flush_request & ~flush_apply;

  // Target bank and tile end
  // Both are decoded ahead of the input register, so that the crossbar cycle
  // holds only the select, the bank clock gate enable and the full detection.
  assign parity_next = (valid & last) ? ~parity : parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= 1'b0;
      target <= '0;
      finish <= '0;
    end else begin
      valid  <= accept;
      target <= accept ? (8'd1 << {parity_next, wr_slot}) : 8'd0;
      finish <= (accept & wr_last) ? (2'd1 << parity_next) : 2'd0;
    end
  end

  // Row and buffer of the word in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row    <= '0;
      parity <= 1'b0;
    end else if (flush_apply) begin
      row    <= '0;
      parity <= fill_next;
    end else if (valid && last) begin
      row    <= '0;
      parity <= ~parity;
    end else if (valid) begin
      row    <= row + 8'd1;
    end
  end

endmodule
