// ============================================================================
// wde_lane_merge.sv   Plane merger, output register and grants
// ============================================================================

module wde_lane_merge #(
  parameter int STREAMS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  scan_en,

  // Table stage
  input  logic                  table_valid,
  input  logic                  table_first,
  input  logic                  table_last,
  input  logic [8*STREAMS-1:0]  exponents,
  input  logic [63:0]           row_bytes,
  input  logic [1:0]            slot,

  // Buffer permission and the tile's last words
  input  logic                  buffer_go,
  input  logic                  tile_written,
  output logic                  hold,
  output logic                  row_done,

  // Output register
  output logic                  out_valid,
  output logic [127:0]          out_data,
  output logic [1:0]            out_slot,
  output logic                  out_last
);

  logic        row_complete;
  logic        row_first;
  logic [63:0] row_exponents;

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------

  if (STREAMS == 8) begin : g_direct
    assign row_complete  = table_valid;
    assign row_first     = table_first;
    assign row_exponents = exponents;
  end else begin : g_gearbox
    logic [2:0]  offset;
    logic [2:0]  start;
    logic [63:0] partial;
    logic        row_start;
    logic [7:0]  combined [16];
    logic        partial_clk;

    // A step's exponents fill row positions from the start offset onwards and
    // spill into the next row. Every tile starts at offset 0.
    assign start = table_first ? 3'd0 : offset;

    always_comb begin
      for (int position = 0; position < 16; position++) begin
        combined[position] = (position < 8) ? partial[8 * (position % 8) +: 8] : 8'd0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (32'(start) + stream == position) begin
            combined[position] = exponents[8 * stream +: 8];
          end
        end
      end
    end

    assign row_complete = table_valid & ({1'b0, start} + 4'(STREAMS) >= 4'd8);
    assign row_first    = row_start;

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        row_exponents[8 * position +: 8] = combined[position];
      end
    end

    wde_clock_gate u_partial_gate (
      .clk       (clk),
      .enable    (table_valid & ~hold),
      .scan_en   (scan_en),
      .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      for (int position = 0; position < 8; position++) begin
        partial[8 * position +: 8] <= row_complete ? combined[position + 8] : combined[position];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        offset    <= 3'd0;
        row_start <= 1'b1;
      end else if (table_valid & ~hold) begin
        offset <= start + 3'(STREAMS);
        if (row_complete) begin
          row_start <= table_last;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  logic [1:0] grants;
  logic       take;

  // A tile's first row waits here until a grant is held or arrives. A grant
  // from the registered pin lets the row leave in the same cycle, two
  // cycles after buf_go. Its last row waits until all the tile's words have
  // been written, which matters only for chunk lengths that overstate the
  // data.
  assign hold     = row_complete & ((row_first & (grants == 2'd0) & ~buffer_go) | (table_last & ~tile_written));
  assign take     = row_complete & row_first & ~hold;
  assign row_done = row_complete & ~hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      grants <= 2'd0;
    end else begin
      grants <= grants + {1'b0, buffer_go} - {1'b0, take};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [127:0] row_word;
  logic         out_clk;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      row_word[16 * column +: 16] = {row_bytes[8 * column + 7],
                                     row_exponents[8 * column +: 8],
                                     row_bytes[8 * column +: 7]};
    end
  end

  wde_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (row_done),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= row_word;
    out_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= row_done & ~flush;
      out_last  <= row_done & ~flush & table_last;
    end
  end

endmodule
