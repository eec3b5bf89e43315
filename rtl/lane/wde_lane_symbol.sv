// ============================================================================
// wde_lane_symbol.sv   Symbol index add and table read
// ============================================================================

module wde_lane_symbol (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Symbol stage
  input  logic          load,
  input  logic          first,
  input  logic [12:1]   symbol_length,
  input  logic          symbol_escape,
  input  logic          symbol_invalid,
  input  logic [19:0]   symbol_bits,
  input  logic [71:0]   offsets,
  input  logic [12:0]   chunk_bits,

  // Table stage
  input  logic [263:0]  table_values,
  output logic [7:0]    exponent,
  output logic          error
);

  // --------------------------------------------------------------------------
  // Index add
  // --------------------------------------------------------------------------

  logic [5:0]  code_low;
  logic [5:0]  offset;
  logic [7:0]  raw_exponent;
  logic [3:0]  code_length;
  logic [4:0]  symbol_size;
  logic [12:0] consumed;
  logic [13:0] consumed_next;
  logic        overrun;

  // Only the low six bits of the code value matter, because the index is
  // taken modulo 64 with the per-length offset (base minus first code).
  always_comb begin
    code_low     = 6'd0;
    offset       = 6'd0;
    raw_exponent = 8'd0;
    code_length  = 4'd0;
    for (int length = 1; length <= 12; length++) begin
      for (int k = 0; k < 6; k++) begin
        if (k < length) begin
          code_low[k] = code_low[k] | (symbol_length[length] & symbol_bits[length - 1 - k]);
        end
      end
      for (int k = 0; k < 8; k++) begin
        raw_exponent[7 - k] = raw_exponent[7 - k] | (symbol_length[length] & symbol_bits[length + k]);
      end
      offset      = offset | ({6{symbol_length[length]}} & offsets[6 * length - 1 -: 6]);
      code_length = code_length | ({4{symbol_length[length]}} & 4'(length));
    end
  end

  assign symbol_size   = {1'b0, code_length} + (symbol_escape ? 5'd8 : 5'd0);
  assign consumed_next = (first ? 14'd0 : {1'b0, consumed}) + {9'd0, symbol_size};
  assign overrun       = consumed_next > {1'b0, chunk_bits};

  always_ff @(posedge clk) begin
    if (rst) begin
      consumed <= 13'd0;
    end else if (load) begin
      consumed <= consumed_next[12:0];
    end
  end

  // --------------------------------------------------------------------------
  // Table stage registers
  // --------------------------------------------------------------------------

  logic [5:0] index;
  logic       escape;
  logic [7:0] raw;
  logic       table_clk;

  wde_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    index  <= code_low + offset;
    escape <= symbol_escape;
    raw    <= raw_exponent;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end else if (load) begin
      error <= symbol_invalid | overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------

  logic [7:0] table_entry;

  always_comb begin
    table_entry = 8'd0;
    for (int i = 0; i < 33; i++) begin
      table_entry = table_entry | ({8{index == 6'(i)}} & table_values[8 * i +: 8]);
    end
  end

  assign exponent = escape ? raw : table_entry;

endmodule
