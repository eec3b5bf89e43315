// ============================================================================
// wde_header_check.sv   Tile header checks of the four lanes
// ============================================================================

module wde_header_check #(
  parameter int STREAMS = 8
) (
  input  logic [3:0][18:0]           fields,
  input  logic [3:0][16*STREAMS-1:0] lengths,
  output logic [3:0][8:0]            words,
  output logic                       last_tile,
  output logic                       header_ok,
  output logic [3:0][1:0][8:0]       implied_words,
  output logic                       lengths_ok
);

  // Lane word count limits
  // 252 rows at every stream count
  localparam int ROWS         = 252;
  localparam int PLANE_WORDS  = ROWS * 8 / 16;
  localparam int STEPS        = (ROWS * 8 + STREAMS - 1) / STREAMS;
  localparam int STREAM_WORDS = (STEPS * 20 + 127) / 128;
  localparam int MIN_WORDS    = 4 + PLANE_WORDS + STREAMS;
  localparam int MAX_WORDS    = 4 + PLANE_WORDS + STREAMS * STREAM_WORDS;

  // Chunk limits, one bit a symbol at least and 20 at most
  localparam int CHUNK_MIN = (STEPS + 127) / 128;
  localparam int CHUNK_MAX = STREAM_WORDS;

  logic [3:0][15:0] count;
  logic [3:0][1:0]  column;
  logic [3:0]       last;
  logic [3:0]       in_range;
  logic             distinct;
  logic [15:0]      length;
  logic             half;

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

  // Word count of each lane from its chunk lengths, ceil(len / 128) a
  // stream, in two halves that the dispatcher adds a cycle later. The limits
  // are compared on the lengths themselves, and the sums take only the bits
  // below the upper limit, to keep the path short.
  always_comb begin
    lengths_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      implied_words[k][0] = 9'(4 + PLANE_WORDS);
      implied_words[k][1] = 9'd0;
      for (int j = 0; j < STREAMS; j++) begin
        length     = lengths[k][16*j +: 16];
        lengths_ok = lengths_ok & (length > 16'(128 * (CHUNK_MIN - 1))) & (length <= 16'(128 * CHUNK_MAX));
        half       = j >= STREAMS / 2;
        implied_words[k][half] = implied_words[k][half] + 9'(length[12:7]) + 9'(length[6:0] != 7'd0);
      end
    end
  end

endmodule
