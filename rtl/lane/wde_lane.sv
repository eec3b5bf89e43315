// ============================================================================
// wde_lane.sv   Decoder lane partition
// ============================================================================

module wde_lane #(
  parameter int STREAMS = 6
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // Input words and credit return
  input  logic          in_valid,
  input  logic [127:0]  in_data,
  output logic          in_credit,

  // Output words and buffer permission
  output logic          out_valid,
  output logic [127:0]  out_data,
  output logic [1:0]    out_slot,
  output logic          out_last,
  input  logic          buf_go,

  // Flush and status
  input  logic          ctl_flush,
  output logic          sts_code_error
);

  // --------------------------------------------------------------------------
  // Tile shape
  // --------------------------------------------------------------------------

  // 252 rows at every stream count: 252 divides among 6, 7 and 8 streams.
  localparam int ROWS        = 252;
  localparam int WEIGHTS     = 8 * ROWS;
  localparam int STEPS       = WEIGHTS / STREAMS;
  localparam int PLANE_WORDS = WEIGHTS / 16;

  // Plane requests of steps 0 to 6 under the 48-byte threshold
  function automatic int prefix_plane_words(input int streams);
    int requested;
    requested = 0;
    for (int step = 0; step < 7; step++) begin
      if (16 * requested - step * streams < 48) begin
        requested = requested + 1;
      end
    end
    return requested;
  endfunction

  localparam int PREFIX_PLANE  = prefix_plane_words(STREAMS);
  localparam int PREFIX_LENGTH = 4 + PREFIX_PLANE + 2 * STREAMS;

  // Words held by the byte-plane buffer
  localparam int PLANE_BUFFER = 6;

  // Scan chains are stitched in layout.
  assign scan_out = 4'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Reset, flush and input registers
  // --------------------------------------------------------------------------

  logic         flush;
  logic         rst;
  logic         go;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_clk;

  // A word or grant at the pins in the cycle of a flush pulse is dropped,
  // and one in the next cycle is kept, so these registers ignore the flush.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush      <= 1'b0;
      word_valid <= 1'b0;
      go         <= 1'b0;
    end else begin
      flush      <= ctl_flush;
      word_valid <= in_valid;
      go         <= buf_go;
    end
  end

  // The flush pulse is registered before it fans out as a reset. The output
  // valid, credit and status registers also take it straight from the pin,
  // so that nothing leaves the lane in the cycle after the pulse.
  assign rst = ~core_rst_n | flush;

  wde_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // FIFO and read port
  // --------------------------------------------------------------------------

  logic [10:0]  write_position;
  logic         queue_read;
  logic [6:0]   queue_address;
  logic [3:0]   queue_consumer;
  logic         prefix_read;
  logic [6:0]   prefix_address;
  logic [3:0]   prefix_consumer;
  logic         read;
  logic [6:0]   read_address;
  logic [3:0]   read_consumer;
  logic         arrive;
  logic [3:0]   arrive_consumer;
  logic [127:0] arrive_data;
  logic [7:0]   release_target;

  // Queue reads come first, and prefix reads take the free cycles. A read
  // names its consumer: 0 for the plane, 1 up for the streams and 12 to 15
  // for header words H0 to H3.
  assign read          = queue_read | prefix_read;
  assign read_address  = queue_read ? queue_address : prefix_address;
  assign read_consumer = queue_read ? queue_consumer : prefix_consumer;

  wde_lane_fifo u_fifo (
    .clk             (core_clk),
    .rst             (rst),
    .flush           (ctl_flush),
    .write_valid     (word_valid & ~rst),
    .write_data      (word_data),
    .write_position  (write_position),
    .read            (read),
    .read_address    (read_address),
    .read_consumer   (read_consumer),
    .arrive          (arrive),
    .arrive_consumer (arrive_consumer),
    .arrive_data     (arrive_data),
    .release_target  (release_target),
    .credit          (in_credit)
  );

  // --------------------------------------------------------------------------
  // Decode control
  // --------------------------------------------------------------------------

  logic [1:0]   loaded;
  logic         streams_ready;
  logic         push_room;
  logic         hold;
  logic         plane_pop_decode;
  logic         plane_pop_next;
  logic         step;
  logic         last_step;
  logic [1:0]   decode_tile;
  logic         decode_started;
  logic         index_valid;
  logic         index_first;
  logic         index_bank;
  logic         table_valid;
  logic         table_first;
  logic         table_last;
  logic         table_bank;
  logic [1:0]   prefix_tile;

  assign plane_pop_decode = (queue_read & (queue_consumer == 4'd0))
                          | (prefix_read & (prefix_consumer == 4'd0) & (prefix_tile == decode_tile));
  assign plane_pop_next   = prefix_read & (prefix_consumer == 4'd0) & (prefix_tile != decode_tile);

  wde_lane_control #(
    .STREAMS      (STREAMS),
    .STEPS        (STEPS),
    .PREFIX_PLANE (PREFIX_PLANE),
    .PLANE_BUFFER (PLANE_BUFFER)
  ) u_control (
    .clk              (core_clk),
    .rst              (rst),
    .loaded           (loaded),
    .streams_ready    (streams_ready),
    .push_room        (push_room),
    .hold             (hold),
    .plane_pop_decode (plane_pop_decode),
    .plane_pop_next   (plane_pop_next),
    .step             (step),
    .last_step        (last_step),
    .decode_tile      (decode_tile),
    .decode_started   (decode_started),
    .index_valid      (index_valid),
    .index_first      (index_first),
    .index_bank       (index_bank),
    .table_valid      (table_valid),
    .table_first      (table_first),
    .table_last       (table_last),
    .table_bank       (table_bank)
  );

  // --------------------------------------------------------------------------
  // Codebook
  // --------------------------------------------------------------------------

  logic [155:0]           limits;
  logic [11:0]            escape_pattern;
  logic [11:0]            escape_mask;
  logic                   escape_enable;
  logic [7*STREAMS-1:0]   chunk_words;
  logic [71:0]            offsets;
  logic [13*STREAMS-1:0]  chunk_bits;
  logic [263:0]           table_values;
  logic [1:0]             slot;
  logic [10:0]            word_count;
  logic                   table_move;

  assign table_move = table_valid & ~hold;

  wde_lane_codebook #(
    .STREAMS (STREAMS)
  ) u_codebook (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load           (arrive & (arrive_consumer[3:2] == 2'b11)),
    .load_word      (arrive_consumer[1:0]),
    .load_bank      (prefix_tile[0]),
    .load_data      (arrive_data),
    .release_valid  (table_move & table_last),
    .release_bank   (table_bank),
    .loaded         (loaded),
    .loop_bank      (decode_tile[0]),
    .limits         (limits),
    .escape_pattern (escape_pattern),
    .escape_mask    (escape_mask),
    .escape_enable  (escape_enable),
    .chunk_words    (chunk_words),
    .index_bank     (index_bank),
    .offsets        (offsets),
    .chunk_bits     (chunk_bits),
    .table_bank     (table_bank),
    .table_values   (table_values),
    .slot           (slot),
    .count_bank     (prefix_tile[0]),
    .word_count     (word_count)
  );

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  logic [STREAMS:0]       room;
  logic [STREAMS-1:0]     ready;
  logic [7*STREAMS-1:0]   word_index;
  logic [STREAMS-1:0]     pointer_zero;
  logic [8*STREAMS-1:0]   exponents;
  logic [STREAMS-1:0]     errors;
  logic [STREAMS-1:0]     tile_pair;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic [12:1] symbol_length;
    logic        symbol_escape;
    logic        symbol_invalid;
    logic [19:0] symbol_bits;

    wde_lane_stream u_stream (
      .clk            (core_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .limits         (limits),
      .escape_pattern (escape_pattern),
      .escape_mask    (escape_mask),
      .escape_enable  (escape_enable),
      .chunk_words    (chunk_words[7 * stream +: 7]),
      .step           (step),
      .last_step      (last_step),
      .tile_pair      (tile_pair[stream]),
      .arrive         (arrive & (arrive_consumer == 4'(stream + 1))),
      .arrive_data    (arrive_data),
      .room           (room[stream + 1]),
      .ready          (ready[stream]),
      .word_index     (word_index[7 * stream +: 7]),
      .pointer_zero   (pointer_zero[stream]),
      .symbol_length  (symbol_length),
      .symbol_escape  (symbol_escape),
      .symbol_invalid (symbol_invalid),
      .symbol_bits    (symbol_bits)
    );

    wde_lane_symbol u_symbol (
      .clk            (core_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .load           (index_valid & ~hold),
      .first          (index_first),
      .symbol_length  (symbol_length),
      .symbol_escape  (symbol_escape),
      .symbol_invalid (symbol_invalid),
      .symbol_bits    (symbol_bits),
      .offsets        (offsets),
      .chunk_bits     (chunk_bits[13 * stream +: 13]),
      .table_values   (table_values),
      .exponent       (exponents[8 * stream +: 8]),
      .error          (errors[stream])
    );
  end

  assign streams_ready = &ready;

  // --------------------------------------------------------------------------
  // Refill requests
  // --------------------------------------------------------------------------

  logic               push;
  logic [STREAMS:0]   push_mask;
  logic               push_end;
  logic [STREAMS:0]   complete;
  logic [STREAMS:0]   pending_previous;
  logic               prefix_done;
  logic [21:0]        tile_base;
  logic               previous_written;

  wde_lane_request #(
    .STREAMS       (STREAMS),
    .PLANE_WORDS   (PLANE_WORDS),
    .PREFIX_PLANE  (PREFIX_PLANE),
    .PREFIX_STREAM (2)
  ) u_request (
    .clk          (core_clk),
    .rst          (rst),
    .step         (step),
    .last_step    (last_step),
    .chunk_words  (chunk_words),
    .word_index   (word_index),
    .pointer_zero (pointer_zero),
    .push         (push),
    .push_mask    (push_mask),
    .push_end     (push_end),
    .complete     (complete),
    .tile_pair    (tile_pair)
  );

  wde_lane_queue #(
    .STREAMS       (STREAMS),
    .PREFIX_LENGTH (PREFIX_LENGTH)
  ) u_queue (
    .clk              (core_clk),
    .rst              (rst),
    .push             (push),
    .push_mask        (push_mask),
    .push_end         (push_end),
    .push_tile        (decode_tile),
    .push_room        (push_room),
    .room             (room),
    .write_position   (write_position[7:0]),
    .prefix_tile      (prefix_tile),
    .prefix_done      (prefix_done),
    .tile_base        (tile_base),
    .pending_previous (pending_previous),
    .read             (queue_read),
    .read_address     (queue_address),
    .read_consumer    (queue_consumer),
    .release_target   (release_target)
  );

  wde_lane_prefix #(
    .STREAMS      (STREAMS),
    .PREFIX_PLANE (PREFIX_PLANE)
  ) u_prefix (
    .clk            (core_clk),
    .rst            (rst),
    .write_position (write_position),
    .port_busy      (queue_read),
    .read           (prefix_read),
    .read_address   (prefix_address),
    .read_consumer  (prefix_consumer),
    .room             (room),
    .pending_previous (pending_previous),
    .complete         (complete),
    .decode_tile      (decode_tile),
    .decode_started   (decode_started),
    .loaded         (loaded),
    .word_count     (word_count),
    .prefix_tile    (prefix_tile),
    .prefix_done    (prefix_done),
    .tile_base        (tile_base),
    .previous_written (previous_written)
  );

  // --------------------------------------------------------------------------
  // Byte plane and merger
  // --------------------------------------------------------------------------

  logic [63:0] row_bytes;
  logic        row_done;
  logic        tile_written;

  // A tile's last row leaves only once all its words are in the FIFO. The
  // flag is a cycle late, which is safe because the row's tile is the one
  // before the prefix tile for the whole of its last rows.
  always_ff @(posedge core_clk) begin
    tile_written <= (prefix_tile[0] != table_bank) & previous_written;
  end

  wde_lane_plane #(
    .WORDS (PLANE_BUFFER)
  ) u_plane (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .reserve     (read & (read_consumer == 4'd0)),
    .arrive      (arrive & (arrive_consumer == 4'd0)),
    .arrive_data (arrive_data),
    .room        (room[0]),
    .consume     (row_done),
    .row_bytes   (row_bytes)
  );

  wde_lane_merge #(
    .STREAMS (STREAMS)
  ) u_merge (
    .clk         (core_clk),
    .rst         (rst),
    .flush       (ctl_flush),
    .scan_en     (scan_en),
    .table_valid (table_valid),
    .table_first (table_first),
    .table_last  (table_last),
    .exponents   (exponents),
    .row_bytes   (row_bytes),
    .slot        (slot),
    .buffer_go   (go),
    .tile_written (tile_written),
    .hold        (hold),
    .row_done    (row_done),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_slot    (out_slot),
    .out_last    (out_last)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sts_code_error <= 1'b0;
    end else begin
      sts_code_error <= table_move & (errors != '0) & ~ctl_flush;
    end
  end

endmodule
