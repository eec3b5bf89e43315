// ============================================================================
// lane_prefix_base.sv   Prefix unit against its mutated copy
// ============================================================================

// Both prefix units take the same inputs, and one refill queue and read port
// run on the original's outputs, as in the lane. The queue reads tile_base
// only through its next_base and jump_base selections, so where the mutated
// copy gives the same value at each such read, and equal other outputs, a
// queue on the mutated copy runs the same. The lane's control and request
// units drive the queue. The FIFO fill, the codebook and the streams are free
// inputs, with the rules below. With INVARIANTS defined, the halves of
// tile_base are tied to the prefix tile's base as well.
module lane_prefix_base (
  input  logic        clk,
  input  logic        rst,
  input  logic [10:0] write_position,
  input  logic [8:0]  room,
  input  logic [1:0]  loaded,
  input  logic [10:0] word_count,
  input  logic        streams_ready,
  input  logic        hold,
  input  logic [55:0] chunk_words,
  input  logic [55:0] word_index,
  input  logic [7:0]  pointer_zero
);

  // Lane shape at 8 streams
  localparam int STREAMS       = 8;
  localparam int STEPS         = 252;
  localparam int PLANE_WORDS   = 126;
  localparam int PREFIX_PLANE  = 6;
  localparam int PREFIX_LENGTH = 26;

  // --------------------------------------------------------------------------
  // Control and requests, shared
  // --------------------------------------------------------------------------

  logic       step;
  logic       last_step;
  logic [1:0] decode_tile;
  logic       decode_started;
  logic       index_valid;
  logic       index_first;
  logic       index_bank;
  logic       table_valid;
  logic       table_first;
  logic       table_last;
  logic       table_bank;
  logic       plane_pop_decode;
  logic       plane_pop_next;

  logic       push;
  logic [8:0] push_mask;
  logic       push_end;
  logic [8:0] complete;
  logic [7:0] tile_pair;

  logic        queue_read;
  logic [6:0]  queue_address;
  logic [3:0]  queue_consumer;
  logic        prefix_read [2];
  logic [6:0]  prefix_address [2];
  logic [3:0]  prefix_consumer [2];
  logic        push_room;
  logic [8:0]  pending_previous;
  logic [7:0]  release_target;
  logic [1:0]  prefix_tile [2];
  logic        prefix_done [2];
  logic [21:0] tile_base [2];
  logic        previous_written [2];

  assign plane_pop_decode = (queue_read & (queue_consumer == 4'd0))
                          | (prefix_read[0] & (prefix_consumer[0] == 4'd0) & (prefix_tile[0] == decode_tile));
  assign plane_pop_next   = prefix_read[0] & (prefix_consumer[0] == 4'd0) & (prefix_tile[0] != decode_tile);

  wde_lane_control #(
    .STREAMS      (STREAMS),
    .STEPS        (STEPS),
    .PREFIX_PLANE (PREFIX_PLANE),
    .PLANE_BUFFER (6)
  ) u_control (
    .clk              (clk),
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

  wde_lane_request #(
    .STREAMS       (STREAMS),
    .PLANE_WORDS   (PLANE_WORDS),
    .PREFIX_PLANE  (PREFIX_PLANE),
    .PREFIX_STREAM (2)
  ) u_request (
    .clk          (clk),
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

  // --------------------------------------------------------------------------
  // Original and mutated prefix units, each with its queue
  // --------------------------------------------------------------------------

  wde_lane_prefix #(
    .STREAMS      (STREAMS),
    .PREFIX_PLANE (PREFIX_PLANE)
  ) u_prefix_original (
    .clk              (clk),
    .rst              (rst),
    .write_position   (write_position),
    .port_busy        (queue_read),
    .read             (prefix_read[0]),
    .read_address     (prefix_address[0]),
    .read_consumer    (prefix_consumer[0]),
    .room             (room),
    .pending_previous (pending_previous),
    .complete         (complete),
    .decode_tile      (decode_tile),
    .decode_started   (decode_started),
    .loaded           (loaded),
    .word_count       (word_count),
    .prefix_tile      (prefix_tile[0]),
    .prefix_done      (prefix_done[0]),
    .tile_base        (tile_base[0]),
    .previous_written (previous_written[0])
  );

  wde_lane_prefix_mutated #(
    .STREAMS      (STREAMS),
    .PREFIX_PLANE (PREFIX_PLANE)
  ) u_prefix_mutated (
    .clk              (clk),
    .rst              (rst),
    .write_position   (write_position),
    .port_busy        (queue_read),
    .read             (prefix_read[1]),
    .read_address     (prefix_address[1]),
    .read_consumer    (prefix_consumer[1]),
    .room             (room),
    .pending_previous (pending_previous),
    .complete         (complete),
    .decode_tile      (decode_tile),
    .decode_started   (decode_started),
    .loaded           (loaded),
    .word_count       (word_count),
    .prefix_tile      (prefix_tile[1]),
    .prefix_done      (prefix_done[1]),
    .tile_base        (tile_base[1]),
    .previous_written (previous_written[1])
  );

  wde_lane_queue #(
    .STREAMS       (STREAMS),
    .PREFIX_LENGTH (PREFIX_LENGTH)
  ) u_queue (
    .clk              (clk),
    .rst              (rst),
    .push             (push),
    .push_mask        (push_mask),
    .push_end         (push_end),
    .push_tile        (decode_tile),
    .push_room        (push_room),
    .room             (room),
    .write_position   (write_position[7:0]),
    .prefix_tile      (prefix_tile[0]),
    .prefix_done      (prefix_done[0]),
    .tile_base        (tile_base[0]),
    .pending_previous (pending_previous),
    .read             (queue_read),
    .read_address     (queue_address),
    .read_consumer    (queue_consumer),
    .release_target   (release_target)
  );

  // --------------------------------------------------------------------------
  // Rules on the free inputs
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // A tile decodes only with its header in the codebook, and its header is
  // read by the early reads of that tile, so decode is on the prefix tile or
  // the one before it (Specification, sections 4.2 and 5.2). Not proved here.
  always_comb begin
    assume ((decode_tile == prefix_tile[0]) || (decode_tile + 2'd1 == prefix_tile[0]));
  end

  // The codebook takes N from H0, the first header word, and marks the bank
  // loaded only after all four words (Specification, sections 3.3 and 5.2),
  // so N holds from the cycle before the prefix tile's bank is loaded until
  // the prefix moves on. Not proved here.
  logic [10:0] previous_word_count;
  logic [1:0]  previous_tile;

  always_ff @(posedge clk) begin
    previous_word_count <= word_count;
    previous_tile       <= prefix_tile[0];
  end

  always_comb begin
    if (started && loaded[prefix_tile[0][0]] && (prefix_tile[0] == previous_tile)) begin
      assume (word_count == previous_word_count);
    end
  end

  // The release point jumps over a tile's early words once all of them have
  // been read (Specification, section 4.2), and the prefix moves on only
  // after that. The jump may come one cycle after the move, never later.
  // This is not proved here. It rests on the order of the reads at a tile's
  // end, which the specification does not derive.
  logic moved;

  always_ff @(posedge clk) begin
    moved <= rst | u_prefix_original.move;
  end

  always_comb begin
    if (started && (prefix_tile[0] == u_queue.release_tile + 2'd2)) begin
      assume (moved);
    end
  end

  // --------------------------------------------------------------------------
  // Equal outputs and equal bases where the queue reads them
  // --------------------------------------------------------------------------

  // The half that holds tile t's base is [10:0] for even t, [21:11] for odd.
  function automatic logic [10:0] half(input logic [21:0] bases, input logic [1:0] tile);
    return tile[0] ? bases[21:11] : bases[10:0];
  endfunction

  logic [1:0] tile_now;
  logic [1:0] release_tile;

  assign tile_now     = prefix_tile[0];
  assign release_tile = u_queue.release_tile;

  always_comb begin
    if (started) begin
      assert (prefix_read[0] == prefix_read[1]);
      assert (prefix_address[0] == prefix_address[1]);
      assert (prefix_consumer[0] == prefix_consumer[1]);
      assert (prefix_tile[0] == prefix_tile[1]);
      assert (prefix_done[0] == prefix_done[1]);
      assert (previous_written[0] == previous_written[1]);

      // next_base at a tile's last request
      if (u_queue.drain && u_queue.step_end) begin
        assert (half(tile_base[0], u_queue.step_tile + 2'd1) == half(tile_base[1], u_queue.step_tile + 2'd1));
      end

      // jump_base for a jump or a skip
      if (u_queue.at_end && (tile_now != release_tile)) begin
        assert (half(tile_base[0], release_tile + 2'd1) == half(tile_base[1], release_tile + 2'd1));
      end
    end
  end

`ifdef INVARIANTS
  // --------------------------------------------------------------------------
  // Equal state but for tile_base
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (u_prefix_original.base == u_prefix_mutated.base);
      assert (u_prefix_original.header_count == u_prefix_mutated.header_count);
      assert (u_prefix_original.plane_count == u_prefix_mutated.plane_count);
    end
  end

  for (genvar stream = 0; stream < 8; stream++) begin : g_stream_equal
    always_comb begin
      if (started) begin
        assert (u_prefix_original.stream_count[stream] == u_prefix_mutated.stream_count[stream]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile bases as the queue reads them
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (half(tile_base[0], tile_now) == u_prefix_original.base);
      assert (half(tile_base[1], tile_now) == u_prefix_original.base);
      if (moved) begin
        assert (tile_base[0] == tile_base[1]);
        assert (u_prefix_original.header_count == 3'd0);
      end else begin
        assert (half(tile_base[1], tile_now + 2'd1) == u_prefix_original.base + previous_word_count);
      end

      // Release point at most two tiles behind, two only right after a move
      assert ((tile_now == release_tile) || (tile_now == release_tile + 2'd1)
              || ((tile_now == release_tile + 2'd2) && moved));

      // Step register of the decoding tile or the one before
      if (decode_tile + 2'd1 == tile_now) begin
        assert (decode_started);
      end
      if (u_queue.step_valid) begin
        assert ((u_queue.step_tile == decode_tile)
                || ((u_queue.step_tile + 2'd1 == decode_tile) && !decode_started));
      end
    end
  end
`endif

endmodule
