// ============================================================================
// wde_header_check.sv   Tile header checks of the four lanes
// ============================================================================

module wde_header_check #(
  parameter int STREAMS = 8
) (
  input  logic [3:0][18:0] fields,
  output logic [3:0][8:0]  words,
  output logic             last_tile,
  output logic             header_ok
);

  // Lane word count limits
  localparam int ROWS         = (STREAMS == 8) ? 256 : 252;
  localparam int PLANE_WORDS  = ROWS * 8 / 16;
  localparam int STEPS        = (ROWS * 8 + STREAMS - 1) / STREAMS;
  localparam int STREAM_WORDS = (STEPS * 20 + 127) / 128;
  localparam int MIN_WORDS    = 4 + PLANE_WORDS + STREAMS;
  localparam int MAX_WORDS    = 4 + PLANE_WORDS + STREAMS * STREAM_WORDS;

  logic [3:0][15:0] count;
  logic [3:0][1:0]  column;
  logic [3:0]       last;
  logic [3:0]       in_range;
  logic             distinct;

  // Word count, column slot and last-tile flag of each lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count[k]    = fields[k][15:0];
      column[k]   = fields[k][17:16];
      last[k]     = fields[k][18];
      in_range[k] = (count[k] >= 16'(MIN_WORDS)) & (count[k] <= 16'(MAX_WORDS));
      words[k]    = count[k][8:0];
    end
  end

  // Column slots form a permutation
  always_comb begin
    distinct = 1'b1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        distinct = distinct & (column[i] != column[j]);
      end
    end
  end

  assign last_tile = last[0];
  assign header_ok = &in_range & distinct & ((&last) | ~(|last));

endmodule
