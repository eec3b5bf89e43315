// ============================================================================
// lane_prefix_done.sv   Early-read unit against its mutated copy
// ============================================================================

// The inputs are free but for four rules of the lane around the unit, which
// the Ladysmith-WDE Specification gives in sections 4.2 and 4.4. With
// INVARIANTS defined, the state of both copies is asserted equal, together
// with the bounds that make the proof inductive.
`ifdef SIX_STREAMS
`define LANE_STREAMS 6
`else
`define LANE_STREAMS 8
`endif

module lane_prefix_done (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [10:0]             write_position,
  input  logic                    port_busy,
  input  logic [`LANE_STREAMS:0]  room,
  input  logic [`LANE_STREAMS:0]  pending_previous,
  input  logic [`LANE_STREAMS:0]  complete,
  input  logic                    last_step_taken,
  input  logic                    decode_started,
  input  logic [1:0]              loaded,
  input  logic [10:0]             word_count
);

  localparam int STREAMS      = `LANE_STREAMS;
  localparam int PREFIX_PLANE = 6;

  // --------------------------------------------------------------------------
  // Decoding tile and cycles since its last step
  // --------------------------------------------------------------------------

  // after is 1 in the first cycle after a tile's last step and stops at 3,
  // which is also its value from the reset on.
  logic [1:0] decode_tile;
  logic [1:0] after;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_tile <= 2'd0;
      after       <= 2'd3;
    end else if (last_step_taken) begin
      decode_tile <= decode_tile + 2'd1;
      after       <= 2'd1;
    end else if (after != 2'd3) begin
      after       <= after + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------

  logic        read [2];
  logic [6:0]  read_address [2];
  logic [3:0]  read_consumer [2];
  logic [1:0]  prefix_tile [2];
  logic        prefix_done [2];
  logic [21:0] tile_base [2];
  logic        previous_written [2];

  wde_lane_prefix #(
    .STREAMS      (STREAMS),
    .PREFIX_PLANE (PREFIX_PLANE)
  ) u_original (
    .clk              (clk),
    .rst              (rst),
    .write_position   (write_position),
    .port_busy        (port_busy),
    .read             (read[0]),
    .read_address     (read_address[0]),
    .read_consumer    (read_consumer[0]),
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
  ) u_mutated (
    .clk              (clk),
    .rst              (rst),
    .write_position   (write_position),
    .port_busy        (port_busy),
    .read             (read[1]),
    .read_address     (read_address[1]),
    .read_consumer    (read_consumer[1]),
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

  // --------------------------------------------------------------------------
  // Rules of the lane
  // --------------------------------------------------------------------------

  logic same_tile;
  logic next_tile;

  assign same_tile = decode_tile == prefix_tile[0];
  assign next_tile = decode_tile + 2'd1 == prefix_tile[0];

  always_comb begin
    // Tiles decode in order, and a tile's last step takes all of its early
    // words (sections 4.1 and 4.2).
    if (last_step_taken) begin
      assume (same_tile ? prefix_done[0] : next_tile);
    end

    // After the previous tile's last step, stream 0 holds none of that
    // tile's words and at most its first early word (sections 4.2 and 4.4),
    // so it has room for the second.
    if (same_tile && u_original.stream_count[0] != 2'd2) begin
      assume (room[1]);
    end

    // Stream 0's requests of the previous tile end with that tile's last
    // step and are read as soon as they are written. From the third cycle
    // after the step, one is still unread only while its word is not in the
    // FIFO, and then no word of the prefix tile is either, because words
    // are written in sequence order (sections 4.1 and 4.2).
    if (same_tile && after == 2'd3 && pending_previous[1]) begin
      assume (u_original.available == 11'd0 || u_original.available[10]);
    end

    // The plane buffer's six words hold the previous tile's last plane word
    // until the end of the second cycle after that tile's last step, so the
    // sixth early plane word cannot be read before then (section 4.2).
    if (u_original.plane_count == 3'(PREFIX_PLANE - 1) && (!same_tile || after != 2'd3)) begin
      assume (!(room[0] && !pending_previous[0] && (same_tile || complete[0])));
    end
  end

  // --------------------------------------------------------------------------
  // Reset first, then equal outputs in every cycle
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

  always_comb begin
    if (started) begin
      assert (read[0] == read[1]);
      assert (read_address[0] == read_address[1]);
      assert (read_consumer[0] == read_consumer[1]);
      assert (prefix_tile[0] == prefix_tile[1]);
      assert (prefix_done[0] == prefix_done[1]);
      assert (tile_base[0] == tile_base[1]);
      assert (previous_written[0] == previous_written[1]);
    end
  end

`ifdef INVARIANTS
  logic others_done;

  always_comb begin
    others_done = (u_original.header_count == 3'd4) && (u_original.plane_count == 3'(PREFIX_PLANE));
    for (int stream = 1; stream < STREAMS; stream++) begin
      others_done = others_done && (u_original.stream_count[stream] == 2'd2);
    end
  end

  always_comb begin
    if (started) begin
      assert (u_original.base == u_mutated.base);
      assert (u_original.header_count == u_mutated.header_count);
      assert (u_original.plane_count == u_mutated.plane_count);
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (u_original.stream_count[stream] == u_mutated.stream_count[stream]);
        assert (u_original.stream_count[stream] <= 2'd2);
      end
      assert (u_original.header_count <= 3'd4);
      assert (u_original.plane_count <= 3'(PREFIX_PLANE));

      // The header words come first, at the lowest offsets
      if (u_original.header_count != 3'd4) begin
        assert (u_original.plane_count == 3'd0);
        for (int stream = 0; stream < STREAMS; stream++) begin
          assert (u_original.stream_count[stream] == 2'd0);
        end
      end

      // Tiles of the prefix and of decode
      assert (same_tile || next_tile || (decode_tile == prefix_tile[0] + 2'd1 && prefix_done[0]));
      if (next_tile || (same_tile && after != 2'd3)) begin
        assert (u_original.plane_count < 3'(PREFIX_PLANE));
      end

      // Stream 0's second early word is never the tile's last
      assert (!(others_done && u_original.stream_count[0] != 2'd2));
    end
  end
`endif

endmodule
