// ============================================================================
// wde_lane_codebook.sv   Tile header capture and canonical code banks
// ============================================================================

module wde_lane_codebook #(
  parameter int STREAMS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Header words
  input  logic                    load,
  input  logic [1:0]              load_word,
  input  logic                    load_bank,
  input  logic [127:0]            load_data,
  input  logic                    release_valid,
  input  logic                    release_bank,
  output logic [1:0]              loaded,

  // Loop stage
  input  logic                    loop_bank,
  output logic [155:0]            limits,
  output logic [11:0]             escape_pattern,
  output logic [11:0]             escape_mask,
  output logic                    escape_enable,
  output logic [7*STREAMS-1:0]    chunk_words,

  // Index stage
  input  logic                    index_bank,
  output logic [71:0]             offsets,
  output logic [13*STREAMS-1:0]   chunk_bits,

  // Table stage
  input  logic                    table_bank,
  output logic [263:0]            table_values,
  output logic [1:0]              slot,

  // Tile length for the prefix reads
  input  logic                    count_bank,
  output logic [10:0]             word_count
);

  // --------------------------------------------------------------------------
  // Derivation of limits, offsets and the escape code
  // --------------------------------------------------------------------------

  logic [71:0] counts;
  logic [5:0]  escape_index;
  logic [12:0] first_code;
  logic [5:0]  base;
  logic [3:0]  length;
  logic        running;
  logic        escape_found;
  logic [3:0]  received;

  logic [5:0]  count_now;
  logic [12:0] code_end;
  logic [12:0] limit_value;
  logic [5:0]  offset_value;
  logic [6:0]  base_end;
  logic        escape_here;
  logic [11:0] escape_code;
  logic [11:0] pattern_value;
  logic [11:0] mask_value;
  logic [3:0]  shift;

  // One code length is done a cycle, from length 1 up. The first code and
  // the base index run along, and each length gives its limit and offset.
  // The escape code is found from its index and is later matched on the
  // window bits that its length covers.
  assign count_now     = counts[5:0];
  assign code_end      = first_code + {7'd0, count_now};
  assign shift         = 4'd12 - length;
  assign limit_value   = code_end << shift;
  assign offset_value  = base - first_code[5:0];
  assign base_end      = {1'b0, base} + {1'b0, count_now};
  assign escape_here   = running & ~escape_found & ({1'b0, escape_index} >= {1'b0, base})
                       & ({1'b0, escape_index} < base_end);
  assign escape_code   = first_code[11:0] + {6'd0, escape_index - base};
  assign pattern_value = escape_code << shift;
  assign mask_value    = 12'hfff << shift;

  logic header_first;

  assign header_first = load & (load_word == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      escape_found <= 1'b0;
      length       <= 4'd1;
    end else if (header_first) begin
      running      <= 1'b1;
      escape_found <= 1'b0;
      length       <= 4'd1;
    end else if (running) begin
      running      <= length != 4'd12;
      escape_found <= escape_found | escape_here;
      length       <= length + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_first) begin
      counts       <= load_data[71:0];
      escape_index <= load_data[77:72];
      first_code   <= 13'd0;
      base         <= 6'd0;
    end else if (running) begin
      counts       <= {6'd0, counts[71:6]};
      first_code   <= {code_end[11:0], 1'b0};
      base         <= base_end[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7*STREAMS-1:0]  load_words;
  logic [155:0]          bank_limits [2];
  logic [71:0]           bank_offsets [2];
  logic [11:0]           bank_escape_pattern [2];
  logic [11:0]           bank_escape_mask [2];
  logic [1:0]            bank_escape_enable;
  logic [13*STREAMS-1:0] bank_chunk_bits [2];
  logic [7*STREAMS-1:0]  bank_chunk_words [2];
  logic [263:0]          bank_table [2];
  logic [1:0]            bank_slot [2];
  logic [10:0]           bank_word_count [2];

  // Chunk words, ceil(bits / 128)
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      load_words[7 * stream +: 7] = {1'b0, load_data[16 * stream + 7 +: 6]}
                                  + {6'd0, load_data[16 * stream +: 7] != 7'd0};
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic this_bank;

    assign this_bank = load_bank == 1'(bank);

    wde_lane_code_bank #(
      .STREAMS (STREAMS)
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .derive           (running & this_bank),
      .limit_value      (limit_value),
      .offset_value     (offset_value),
      .escape_write     (escape_here & this_bank),
      .escape_clear     (header_first & this_bank),
      .pattern_value    (pattern_value),
      .mask_value       (mask_value),
      .word_write       ({4{load & this_bank}} & (4'd1 << load_word)),
      .word_data        (load_data),
      .word_chunk_words (load_words),
      .limits           (bank_limits[bank]),
      .offsets          (bank_offsets[bank]),
      .escape_pattern   (bank_escape_pattern[bank]),
      .escape_mask      (bank_escape_mask[bank]),
      .escape_enable    (bank_escape_enable[bank]),
      .chunk_bits       (bank_chunk_bits[bank]),
      .chunk_words      (bank_chunk_words[bank]),
      .table_values     (bank_table[bank]),
      .slot             (bank_slot[bank]),
      .word_count       (bank_word_count[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Load state
  // --------------------------------------------------------------------------

  logic derive_done;
  logic derived;
  logic pending;
  logic complete;

  // A bank is complete once all four words are in and the twelve lengths
  // are done, in either order.
  assign derive_done = running & (length == 4'd12);
  assign complete    = pending & (derived | derive_done) & ((received | (4'(load) << load_word)) == 4'hf);

  always_ff @(posedge clk) begin
    if (rst) begin
      received <= 4'd0;
      derived  <= 1'b0;
      pending  <= 1'b0;
    end else if (header_first) begin
      received <= 4'd1;
      derived  <= 1'b0;
      pending  <= 1'b1;
    end else begin
      if (load) begin
        received <= received | (4'd1 << load_word);
      end
      if (derive_done) begin
        derived <= 1'b1;
      end
      if (complete) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        loaded[bank] <= 1'b0;
      end else if (release_valid & (release_bank == 1'(bank))) begin
        loaded[bank] <= 1'b0;
      end else if (complete & (load_bank == 1'(bank))) begin
        loaded[bank] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank selection
  // --------------------------------------------------------------------------

  assign limits         = bank_limits[loop_bank];
  assign escape_pattern = bank_escape_pattern[loop_bank];
  assign escape_mask    = bank_escape_mask[loop_bank];
  assign escape_enable  = bank_escape_enable[loop_bank];
  assign chunk_words    = bank_chunk_words[loop_bank];
  assign offsets        = bank_offsets[index_bank];
  assign chunk_bits     = bank_chunk_bits[index_bank];
  assign table_values   = bank_table[table_bank];
  assign slot           = bank_slot[table_bank];
  assign word_count     = bank_word_count[count_bank];

endmodule
