// ============================================================================
// wde_lane_request.sv   Per-step refill request masks
// ============================================================================

module wde_lane_request #(
  parameter int STREAMS        = 8,
  parameter int PLANE_WORDS    = 128,
  parameter int PREFIX_PLANE   = 6,
  parameter int PREFIX_STREAM  = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // Decode state before the step
  input  logic                    step,
  input  logic                    last_step,
  input  logic [7*STREAMS-1:0]    chunk_words,
  input  logic [7*STREAMS-1:0]    word_index,
  input  logic [STREAMS-1:0]      pointer_zero,

  // Queue
  output logic                    push,
  output logic [STREAMS:0]        push_mask,
  output logic                    push_end,
  output logic [STREAMS:0]        complete,
  output logic [STREAMS-1:0]      tile_pair
);

  localparam int THRESHOLD_BYTES = 48;

  logic [7:0]  plane_requested;
  logic [6:0]  stream_requested [STREAMS];
  logic [11:0] plane_bytes;

  // --------------------------------------------------------------------------
  // Requests of this step
  // --------------------------------------------------------------------------

  // A plane word is requested while the requested bytes exceed the consumed
  // bytes by less than 48. A stream word is requested while the requested
  // bits exceed the consumed bits by less than 128, which in whole words
  // allows one word past the current one once the current one is started.
  always_comb begin
    push_mask[0] = (plane_requested < 8'(PLANE_WORDS))
                 & ({plane_requested, 4'd0} < plane_bytes + 12'(THRESHOLD_BYTES));
    for (int stream = 0; stream < STREAMS; stream++) begin
      push_mask[stream + 1] = (stream_requested[stream] < chunk_words[7 * stream +: 7])
                            & ((stream_requested[stream] <= word_index[7 * stream +: 7])
                             | ((stream_requested[stream] == word_index[7 * stream +: 7] + 7'd1)
                              & ~pointer_zero[stream]));
    end
  end

  assign push     = step & ((push_mask != '0) | last_step);
  assign push_end = last_step;

  // --------------------------------------------------------------------------
  // Request counts
  // --------------------------------------------------------------------------

  // Steps 0 to 6 of a tile need no data to know their requests, so the
  // prefix reads serve them and the counts start past them.
  always_ff @(posedge clk) begin
    if (rst | (step & last_step)) begin
      plane_requested <= 8'(PREFIX_PLANE);
      plane_bytes     <= 12'd0;
    end else if (step) begin
      plane_requested <= plane_requested + {7'd0, push_mask[0]};
      plane_bytes     <= plane_bytes + 12'(STREAMS);
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (rst | (step & last_step)) begin
        stream_requested[stream] <= 7'(PREFIX_STREAM);
      end else if (step) begin
        stream_requested[stream] <= stream_requested[stream] + {6'd0, push_mask[stream + 1]};
      end
    end
  end

  // A stream has the word after its current one requested, or requests it
  // in this step. Its last step then ends two words of the tile.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      tile_pair[stream] = (stream_requested[stream] == word_index[7 * stream +: 7] + 7'd2) | push_mask[stream + 1];
    end
  end

  always_comb begin
    complete[0] = plane_requested >= 8'(PLANE_WORDS);
    for (int stream = 0; stream < STREAMS; stream++) begin
      complete[stream + 1] = stream_requested[stream] >= chunk_words[7 * stream +: 7];
    end
  end

endmodule
