// ============================================================================
// top_queue_previous.sv   Refill queue against its mutated copy
// ============================================================================

// Each copy of the queue is paired with its own prefix unit and read port, as
// in the lane. The lane's control and request units drive both pairs. The
// FIFO fill, the codebook and the streams are free inputs, with the rules
// below. With INVARIANTS defined, the state of both pairs is asserted equal
// as well, and stream 7's queue is tied to its early reads.
module top_queue_previous (
  input  logic        clk,
  input  logic        rst,
  input  logic        mutant_slot,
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

  logic        queue_read [2];
  logic [6:0]  queue_address [2];
  logic [3:0]  queue_consumer [2];
  logic        prefix_read [2];
  logic [6:0]  prefix_address [2];
  logic [3:0]  prefix_consumer [2];
  logic        read [2];
  logic [6:0]  read_address [2];
  logic [3:0]  read_consumer [2];
  logic        push_room [2];
  logic [8:0]  pending_previous [2];
  logic [7:0]  release_target [2];
  logic [1:0]  prefix_tile [2];
  logic        prefix_done [2];
  logic [21:0] tile_base [2];
  logic        previous_written [2];

  assign plane_pop_decode = (queue_read[0] & (queue_consumer[0] == 4'd0))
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
    .push_room        (push_room[0]),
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
  // Original and mutated queues, each with its prefix unit
  // --------------------------------------------------------------------------

  wde_lane_queue #(
    .STREAMS       (STREAMS),
    .PREFIX_LENGTH (PREFIX_LENGTH)
  ) u_queue_original (
    .clk              (clk),
    .rst              (rst),
    .push             (push),
    .push_mask        (push_mask),
    .push_end         (push_end),
    .push_tile        (decode_tile),
    .push_room        (push_room[0]),
    .room             (room),
    .write_position   (write_position[7:0]),
    .prefix_tile      (prefix_tile[0]),
    .prefix_done      (prefix_done[0]),
    .tile_base        (tile_base[0]),
    .pending_previous (pending_previous[0]),
    .read             (queue_read[0]),
    .read_address     (queue_address[0]),
    .read_consumer    (queue_consumer[0]),
    .release_target   (release_target[0])
  );

  wde_lane_queue_mutated #(
    .STREAMS       (STREAMS),
    .PREFIX_LENGTH (PREFIX_LENGTH)
  ) u_queue_mutated (
    .clk              (clk),
    .rst              (rst),
    .mutant_slot      (mutant_slot),
    .push             (push),
    .push_mask        (push_mask),
    .push_end         (push_end),
    .push_tile        (decode_tile),
    .push_room        (push_room[1]),
    .room             (room),
    .write_position   (write_position[7:0]),
    .prefix_tile      (prefix_tile[1]),
    .prefix_done      (prefix_done[1]),
    .tile_base        (tile_base[1]),
    .pending_previous (pending_previous[1]),
    .read             (queue_read[1]),
    .read_address     (queue_address[1]),
    .read_consumer    (queue_consumer[1]),
    .release_target   (release_target[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    wde_lane_prefix #(
      .STREAMS      (STREAMS),
      .PREFIX_PLANE (PREFIX_PLANE)
    ) u_prefix (
      .clk              (clk),
      .rst              (rst),
      .write_position   (write_position),
      .port_busy        (queue_read[copy]),
      .read             (prefix_read[copy]),
      .read_address     (prefix_address[copy]),
      .read_consumer    (prefix_consumer[copy]),
      .room             (room),
      .pending_previous (pending_previous[copy]),
      .complete         (complete),
      .decode_tile      (decode_tile),
      .decode_started   (decode_started),
      .loaded           (loaded),
      .word_count       (word_count),
      .prefix_tile      (prefix_tile[copy]),
      .prefix_done      (prefix_done[copy]),
      .tile_base        (tile_base[copy]),
      .previous_written (previous_written[copy])
    );

    assign read[copy]          = queue_read[copy] | prefix_read[copy];
    assign read_address[copy]  = queue_read[copy] ? queue_address[copy] : prefix_address[copy];
    assign read_consumer[copy] = queue_read[copy] ? queue_consumer[copy] : prefix_consumer[copy];
  end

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

  // Either unrolled compare, the same one for the whole trace
  always_ff @(posedge clk) begin
    if (started) begin
      assume (mutant_slot == $past(mutant_slot));
    end
  end

  // Chunk lengths come from the decoding tile's codebook bank, which is
  // loaded before the tile's first step and stays loaded until the tile has
  // left the merger (Specification, section 5.2). Not proved here.
  logic [55:0] previous_chunk_words;
  logic [1:0]  previous_decode_tile;

  always_ff @(posedge clk) begin
    previous_chunk_words <= chunk_words;
    previous_decode_tile <= decode_tile;
  end

  always_comb begin
    if (started && decode_started && (decode_tile == previous_decode_tile)) begin
      assume (chunk_words == previous_chunk_words);
    end
  end

  // A tile decodes only with its header in the codebook, and its header is
  // read by the early reads of that tile, so decode is on the prefix tile or
  // the one before it (Specification, sections 4.2 and 5.2). Not proved here.
  always_comb begin
    assume ((decode_tile == prefix_tile[0]) || (decode_tile + 2'd1 == prefix_tile[0]));
  end

  // A stream takes a bit of its second word only once that word has been
  // read, and its request count starts past the early words, so it asks for
  // its third word only after its second early read (Specification, sections
  // 4.1 and 4.2). Not proved here.
  always_comb begin
    if ((decode_tile == prefix_tile[0]) && (g_copy[0].u_prefix.stream_count[7] != 2'd2)) begin
      assume ((word_index[55:49] == 7'd0) || ((word_index[55:49] == 7'd1) && pointer_zero[7]));
    end
  end

  // --------------------------------------------------------------------------
  // Equal outputs in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (read[0] == read[1]);
      assert (read_address[0] == read_address[1]);
      assert (read_consumer[0] == read_consumer[1]);
      assert (push_room[0] == push_room[1]);
      assert (release_target[0] == release_target[1]);
      assert (prefix_tile[0] == prefix_tile[1]);
      assert (prefix_done[0] == prefix_done[1]);
      assert (tile_base[0] == tile_base[1]);
      assert (previous_written[0] == previous_written[1]);
    end
  end

`ifdef INVARIANTS
  // --------------------------------------------------------------------------
  // Equal state
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (u_queue_original.step_valid == u_queue_mutated.step_valid);
      assert (u_queue_original.step_mask == u_queue_mutated.step_mask);
      assert (u_queue_original.step_end == u_queue_mutated.step_end);
      assert (u_queue_original.step_tile == u_queue_mutated.step_tile);
      assert (u_queue_original.next_position == u_queue_mutated.next_position);
      assert (u_queue_original.release_position == u_queue_mutated.release_position);
      assert (u_queue_original.release_tile == u_queue_mutated.release_tile);
      assert (u_queue_original.region_end == u_queue_mutated.region_end);
      assert (u_queue_original.region_open == u_queue_mutated.region_open);
      assert (u_queue_original.done == u_queue_mutated.done);
      assert (g_copy[0].u_prefix.base == g_copy[1].u_prefix.base);
      assert (g_copy[0].u_prefix.header_count == g_copy[1].u_prefix.header_count);
      assert (g_copy[0].u_prefix.plane_count == g_copy[1].u_prefix.plane_count);
    end
  end

  for (genvar consumer = 0; consumer < 9; consumer++) begin : g_equal
    always_comb begin
      if (started) begin
        assert (u_queue_original.g_consumer[consumer].write_slot == u_queue_mutated.g_consumer[consumer].write_slot);
        assert (u_queue_original.g_consumer[consumer].read_slot == u_queue_mutated.g_consumer[consumer].read_slot);
        assert (u_queue_original.g_consumer[consumer].count == u_queue_mutated.g_consumer[consumer].count);
        assert (u_queue_original.g_consumer[consumer].entry_address == u_queue_mutated.g_consumer[consumer].entry_address);
        assert (u_queue_original.g_consumer[consumer].entry_tile == u_queue_mutated.g_consumer[consumer].entry_tile);
      end
    end
  end

  // Queue pointers agree with the count
  always_comb begin
    if (started) begin
      assert (u_queue_original.g_consumer[8].count <= 2'd2);
      assert (u_queue_original.g_consumer[8].write_slot
              == u_queue_original.g_consumer[8].read_slot + u_queue_original.g_consumer[8].count[0]);
    end
  end

  for (genvar stream = 0; stream < 8; stream++) begin : g_stream_equal
    always_comb begin
      if (started) begin
        assert (g_copy[0].u_prefix.stream_count[stream] == g_copy[1].u_prefix.stream_count[stream]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream 7's queue against its early reads
  // --------------------------------------------------------------------------

  // A request of the tile before the prefix tile is queued only until the
  // stream's first early read, and one of the prefix tile only after its
  // second, so an occupied slot holds the tile before exactly while no early
  // word has been read.
  logic [1:0] early;
  logic [1:0] tile_now;
  logic [1:0] occupied;

  assign early    = g_copy[0].u_prefix.stream_count[7];
  assign tile_now = prefix_tile[0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_occupied
    assign occupied[slot] = ((1'(slot) - u_queue_original.g_consumer[8].read_slot) < 1'(u_queue_original.g_consumer[8].count))
                          || (u_queue_original.g_consumer[8].count == 2'd2);
  end

  always_comb begin
    if (started) begin
      assert (early <= 2'd2);
      assert (u_request.stream_requested[7] >= 7'd2);
      for (int slot = 0; slot < 2; slot++) begin
        if (occupied[slot]) begin
          assert (early != 2'd1);
          assert ((early != 2'd0) || (u_queue_original.g_consumer[8].entry_tile[slot] + 2'd1 == tile_now));
          assert ((early != 2'd2) || (u_queue_original.g_consumer[8].entry_tile[slot] == tile_now));
        end
      end
      if (u_queue_original.step_valid && u_queue_original.step_mask[8]) begin
        assert (early != 2'd1);
        assert ((early != 2'd0) || (u_queue_original.step_tile + 2'd1 == tile_now));
        assert ((early != 2'd2) || (u_queue_original.step_tile == tile_now));
      end
      if (decode_tile + 2'd1 == tile_now) begin
        assert (decode_started);
      end
      if ((decode_tile + 2'd1 == tile_now) && (early != 2'd0)) begin
        assert (complete[8]);
      end
    end
  end
`endif

endmodule
