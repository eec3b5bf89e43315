// ============================================================================
// wde_lane_code_bank.sv   One bank of tile code registers
// ============================================================================

module wde_lane_code_bank #(
  parameter int STREAMS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Writes
  input  logic                    derive,
  input  logic [12:0]             limit_value,
  input  logic [5:0]              offset_value,
  input  logic                    escape_write,
  input  logic                    escape_clear,
  input  logic [11:0]             pattern_value,
  input  logic [11:0]             mask_value,
  input  logic [3:0]              word_write,
  input  logic [127:0]            word_data,
  input  logic [7*STREAMS-1:0]    word_chunk_words,

  // Contents
  output logic [155:0]            limits,
  output logic [71:0]             offsets,
  output logic [11:0]             escape_pattern,
  output logic [11:0]             escape_mask,
  output logic                    escape_enable,
  output logic [13*STREAMS-1:0]   chunk_bits,
  output logic [7*STREAMS-1:0]    chunk_words,
  output logic [263:0]            table_values,
  output logic [1:0]              slot,
  output logic [10:0]             word_count
);

  logic [127:0] table_low;
  logic [127:0] table_high;
  logic [7:0]   table_top;
  logic         derive_clk;
  logic         escape_clk;
  logic         first_clk;
  logic         lengths_clk;
  logic         low_clk;
  logic         high_clk;

  wde_clock_gate u_derive_gate (
    .clk       (clk),
    .enable    (derive),
    .scan_en   (scan_en),
    .gated_clk (derive_clk)
  );

  wde_clock_gate u_escape_gate (
    .clk       (clk),
    .enable    (escape_write),
    .scan_en   (scan_en),
    .gated_clk (escape_clk)
  );

  wde_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (word_write[0]),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  wde_clock_gate u_lengths_gate (
    .clk       (clk),
    .enable    (word_write[1]),
    .scan_en   (scan_en),
    .gated_clk (lengths_clk)
  );

  wde_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (word_write[2]),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  wde_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (word_write[3]),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  // --------------------------------------------------------------------------
  // Derived code values
  // --------------------------------------------------------------------------

  // Limits and offsets shift in from the top, one length a cycle, so that
  // length L sits in entry L - 1 after the twelfth cycle.
  always_ff @(posedge derive_clk) begin
    limits  <= {limit_value, limits[155:13]};
    offsets <= {offset_value, offsets[71:6]};
  end

  always_ff @(posedge escape_clk) begin
    escape_pattern <= pattern_value;
    escape_mask    <= mask_value;
  end

  always_ff @(posedge clk) begin
    if (rst | escape_clear) begin
      escape_enable <= 1'b0;
    end else if (escape_write) begin
      escape_enable <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  always_ff @(posedge first_clk) begin
    table_top  <= word_data[87:80];
    word_count <= word_data[98:88];
    slot       <= word_data[105:104];
  end

  always_ff @(posedge lengths_clk) begin
    chunk_words <= word_chunk_words;
    for (int stream = 0; stream < STREAMS; stream++) begin
      chunk_bits[13 * stream +: 13] <= word_data[16 * stream +: 13];
    end
  end

  always_ff @(posedge low_clk) begin
    table_low <= word_data;
  end

  always_ff @(posedge high_clk) begin
    table_high <= word_data;
  end

  assign table_values = {table_top, table_high, table_low};

endmodule
