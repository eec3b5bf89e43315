// ============================================================================
// lane_control_plane.sv   Control unit against its mutated copy
// ============================================================================

// Inputs are free but for one bound: the early reads deliver at most the
// tile's six early plane words of the next tile before the current tile's
// last step. With INVARIANTS defined, the state of both copies is asserted
// equal as well, which makes the proof inductive.
module lane_control_plane (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] loaded,
  input  logic       streams_ready,
  input  logic       push_room,
  input  logic       hold,
  input  logic       plane_pop_decode,
  input  logic       plane_pop_next
);

  localparam int PREFIX_PLANE = 6;

  logic       step [2];
  logic       last_step [2];
  logic [1:0] decode_tile [2];
  logic       decode_started [2];
  logic       index_valid [2];
  logic       index_first [2];
  logic       index_bank [2];
  logic       table_valid [2];
  logic       table_first [2];
  logic       table_last [2];
  logic       table_bank [2];

  wde_lane_control #(
    .STREAMS      (8),
    .STEPS        (252),
    .PREFIX_PLANE (PREFIX_PLANE),
    .PLANE_BUFFER (6)
  ) u_original (
    .clk              (clk),
    .rst              (rst),
    .loaded           (loaded),
    .streams_ready    (streams_ready),
    .push_room        (push_room),
    .hold             (hold),
    .plane_pop_decode (plane_pop_decode),
    .plane_pop_next   (plane_pop_next),
    .step             (step[0]),
    .last_step        (last_step[0]),
    .decode_tile      (decode_tile[0]),
    .decode_started   (decode_started[0]),
    .index_valid      (index_valid[0]),
    .index_first      (index_first[0]),
    .index_bank       (index_bank[0]),
    .table_valid      (table_valid[0]),
    .table_first      (table_first[0]),
    .table_last       (table_last[0]),
    .table_bank       (table_bank[0])
  );

  wde_lane_control_mutated #(
    .STREAMS      (8),
    .STEPS        (252),
    .PREFIX_PLANE (PREFIX_PLANE),
    .PLANE_BUFFER (6)
  ) u_mutated (
    .clk              (clk),
    .rst              (rst),
    .loaded           (loaded),
    .streams_ready    (streams_ready),
    .push_room        (push_room),
    .hold             (hold),
    .plane_pop_decode (plane_pop_decode),
    .plane_pop_next   (plane_pop_next),
    .step             (step[1]),
    .last_step        (last_step[1]),
    .decode_tile      (decode_tile[1]),
    .decode_started   (decode_started[1]),
    .index_valid      (index_valid[1]),
    .index_first      (index_first[1]),
    .index_bank       (index_bank[1]),
    .table_valid      (table_valid[1]),
    .table_first      (table_first[1]),
    .table_last       (table_last[1]),
    .table_bank       (table_bank[1])
  );

  // --------------------------------------------------------------------------
  // Early plane words of the next tile
  // --------------------------------------------------------------------------

  // Counted from the reset or the last step of a tile, that step included
  logic [7:0] next_words;

  always_ff @(posedge clk) begin
    if (rst || (step[0] && last_step[0])) begin
      next_words <= 8'd0;
    end else begin
      next_words <= next_words + {7'd0, plane_pop_next};
    end
  end

  always_comb begin
    assume (next_words + {7'd0, plane_pop_next} <= 8'(PREFIX_PLANE));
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
      assert (step[0] == step[1]);
      assert (last_step[0] == last_step[1]);
      assert (decode_tile[0] == decode_tile[1]);
      assert (decode_started[0] == decode_started[1]);
      assert (index_valid[0] == index_valid[1]);
      assert (index_first[0] == index_first[1]);
      assert (index_bank[0] == index_bank[1]);
      assert (table_valid[0] == table_valid[1]);
      assert (table_first[0] == table_first[1]);
      assert (table_last[0] == table_last[1]);
      assert (table_bank[0] == table_bank[1]);
    end
  end

`ifdef INVARIANTS
  always_comb begin
    if (started) begin
      assert (u_original.step_count == u_mutated.step_count);
      assert (u_original.plane_needed == u_mutated.plane_needed);
      assert (u_original.plane_words == u_mutated.plane_words);
      assert (u_original.plane_words_next == next_words);
      assert (u_mutated.plane_words_held == next_words);
      assert (next_words <= 8'(PREFIX_PLANE));
      assert (u_original.index_last == u_mutated.index_last);
    end
  end
`endif

endmodule
