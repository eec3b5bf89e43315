// ============================================================================
// wde_lane_stream.sv   Stream word buffer and bit-pointer loop
// ============================================================================

module wde_lane_stream (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Code of the tile at the loop
  input  logic [155:0]  limits,
  input  logic [11:0]   escape_pattern,
  input  logic [11:0]   escape_mask,
  input  logic          escape_enable,
  input  logic [6:0]    chunk_words,

  // Step control
  input  logic          step,
  input  logic          last_step,
  input  logic          tile_pair,

  // Refill
  input  logic          arrive,
  input  logic [127:0]  arrive_data,
  output logic          room,
  output logic          ready,
  output logic [6:0]    word_index,
  output logic          pointer_zero,

  // Symbol stage registers
  output logic [12:1]   symbol_length,
  output logic          symbol_escape,
  output logic          symbol_invalid,
  output logic [19:0]   symbol_bits
);

  logic [127:0] current_word;
  logic [127:0] next_word;
  logic [127:0] spare_word;
  logic [1:0]   held;
  logic [6:0]   pointer;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [146:0] source;
  logic [19:0]  bits;
  logic [11:0]  window;

  assign source  = {next_word[18:0], current_word};
  assign bits    = 20'(source >> pointer);

  // The first stream bit is the most significant window bit.
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      window[11 - i] = bits[i];
    end
  end

  // --------------------------------------------------------------------------
  // Code length
  // --------------------------------------------------------------------------

  logic [12:1] below;
  logic [12:1] length_onehot;
  logic        escape;

  always_comb begin
    for (int length = 1; length <= 12; length++) begin
      below[length] = {1'b0, window} < limits[13 * length - 1 -: 13];
    end
  end

  // An invalid code (window above the last limit) is taken as 12 bits long.
  always_comb begin
    length_onehot[1] = below[1];
    for (int length = 2; length <= 11; length++) begin
      length_onehot[length] = below[length] & ~below[length - 1];
    end
    length_onehot[12] = ~below[11];
  end

  assign escape = escape_enable & (((window ^ escape_pattern) & escape_mask) == 12'd0);

  // --------------------------------------------------------------------------
  // Pointer add and word advance
  // --------------------------------------------------------------------------

  logic [7:0] pointer_sum;
  logic       last_word;
  logic [1:0] total;
  logic       last_pair;
  logic       drop_two;
  logic       drop_late;
  logic       advance;
  logic [6:0] pointer_next;

  always_comb begin
    pointer_sum = 8'd0;
    for (int length = 1; length <= 12; length++) begin
      pointer_sum = pointer_sum
                  | ({8{length_onehot[length] & ~escape}} & ({1'b0, pointer} + 8'(length)))
                  | ({8{length_onehot[length] & escape}} & ({1'b0, pointer} + 8'(length + 8)));
    end
  end

  // The pointer never leaves the chunk's last word inside a tile, so an
  // overrun cannot reach the next tile's first word. A tile's last step
  // drops the current word, and also the next one when it was requested,
  // which a chunk length that overstates the data allows. A requested word
  // not yet here is dropped when it arrives.
  assign last_word    = (word_index + 7'd1) == chunk_words;
  assign last_pair    = last_step & tile_pair;
  assign drop_two     = step & last_pair & (total >= 2'd2);
  assign drop_late    = step & last_pair & (total == 2'd1);
  assign advance      = step & (last_step | (pointer_sum[7] & ~last_word));
  assign pointer_next = last_step ? 7'd0 : pointer_sum[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 7'd0;
    end else if (step) begin
      pointer <= pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 7'd0;
    end else if (step & last_step) begin
      word_index <= 7'd0;
    end else if (advance) begin
      word_index <= word_index + 7'd1;
    end
  end

  assign pointer_zero = pointer == 7'd0;

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------

  logic         current_load;
  logic         next_load;
  logic         spare_load;
  logic [127:0] current_source;
  logic [127:0] next_source;
  logic [1:0]   dropped;
  logic         discard;
  logic         keep;
  logic         current_clk;
  logic         next_clk;
  logic         spare_clk;

  // Data selects use registered state only, so the loop reaches nothing in
  // the buffer but the clock gate enables. The words in order are current,
  // next, spare, then the arriving word.
  always_comb begin
    if (last_pair) begin
      current_source = (held == 2'd3) ? spare_word : arrive_data;
      next_source    = arrive_data;
    end else begin
      current_source = (held <= 2'd1) ? arrive_data : next_word;
      next_source    = (held <= 2'd2) ? arrive_data : spare_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else if (drop_late) begin
      discard <= 1'b1;
    end else if (arrive) begin
      discard <= 1'b0;
    end
  end

  assign keep         = arrive & ~discard;
  assign dropped      = {drop_two, advance & ~drop_two};
  assign current_load = advance | (keep & (held == 2'd0));
  assign next_load    = advance | (keep & (held == 2'd1));
  assign spare_load   = keep & ~advance & (held == 2'd2);

  wde_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  wde_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  wde_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= current_source;
  end

  always_ff @(posedge next_clk) begin
    next_word <= next_source;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= arrive_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
    end else begin
      held <= held + {1'b0, keep} - dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Fill state
  // --------------------------------------------------------------------------

  logic       all_present;
  logic       ready_hold;
  logic       ready_step;
  logic       ready_last;

  assign total       = held + {1'b0, keep};
  assign all_present = (word_index + {5'd0, total}) >= chunk_words;

  // A step may take up to 20 bits, so a stream that steps now must hold 40
  // bits to be ready again next cycle. After a tile's last step the next
  // tile starts at bit 0 of the word that follows the dropped ones.
  assign ready_hold = (total >= 2'd2) | ((total == 2'd1) & (pointer <= 7'd108)) | all_present;
  assign ready_step = (total >= 2'd2) | ((total == 2'd1) & (pointer <= 7'd88)) | all_present;
  assign ready_last = total >= (last_pair ? 2'd3 : 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (step) begin
      ready <= last_step ? ready_last : ready_step;
    end else begin
      ready <= ready_hold;
    end
  end

  assign room = total <= 2'd2;

  // --------------------------------------------------------------------------
  // Symbol stage registers
  // --------------------------------------------------------------------------

  logic symbol_clk;

  wde_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_length  <= length_onehot;
    symbol_escape  <= escape;
    symbol_invalid <= ~below[12];
    symbol_bits    <= bits;
  end

endmodule
