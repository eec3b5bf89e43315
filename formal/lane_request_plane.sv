// ============================================================================
// lane_request_plane.sv   Request unit against its mutated copy
// ============================================================================

// The lane's own control unit drives both copies, so step and last_step
// follow a tile of 252 steps. Every other input is free. With INVARIANTS
// defined, the byte count is asserted to follow the step count and the state
// of both copies to be equal, which makes the proof inductive.
module lane_request_plane (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  loaded,
  input  logic        streams_ready,
  input  logic        push_room,
  input  logic        hold,
  input  logic        plane_pop_decode,
  input  logic        plane_pop_next,
  input  logic [55:0] chunk_words,
  input  logic [55:0] word_index,
  input  logic [7:0]  pointer_zero
);

  // Lane shape at 8 streams
  localparam int STREAMS      = 8;
  localparam int STEPS        = 252;
  localparam int PLANE_WORDS  = 126;
  localparam int PREFIX_PLANE = 6;

  // --------------------------------------------------------------------------
  // Control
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

  // --------------------------------------------------------------------------
  // Original and mutated request units
  // --------------------------------------------------------------------------

  logic         push [2];
  logic [8:0]   push_mask [2];
  logic         push_end [2];
  logic [8:0]   complete [2];
  logic [7:0]   tile_pair [2];

  wde_lane_request #(
    .STREAMS       (STREAMS),
    .PLANE_WORDS   (PLANE_WORDS),
    .PREFIX_PLANE  (PREFIX_PLANE),
    .PREFIX_STREAM (2)
  ) u_original (
    .clk          (clk),
    .rst          (rst),
    .step         (step),
    .last_step    (last_step),
    .chunk_words  (chunk_words),
    .word_index   (word_index),
    .pointer_zero (pointer_zero),
    .push         (push[0]),
    .push_mask    (push_mask[0]),
    .push_end     (push_end[0]),
    .complete     (complete[0]),
    .tile_pair    (tile_pair[0])
  );

  wde_lane_request_mutated #(
    .STREAMS       (STREAMS),
    .PLANE_WORDS   (PLANE_WORDS),
    .PREFIX_PLANE  (PREFIX_PLANE),
    .PREFIX_STREAM (2)
  ) u_mutated (
    .clk          (clk),
    .rst          (rst),
    .step         (step),
    .last_step    (last_step),
    .chunk_words  (chunk_words),
    .word_index   (word_index),
    .pointer_zero (pointer_zero),
    .push         (push[1]),
    .push_mask    (push_mask[1]),
    .push_end     (push_end[1]),
    .complete     (complete[1]),
    .tile_pair    (tile_pair[1])
  );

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
      assert (push[0] == push[1]);
      assert (push_mask[0] == push_mask[1]);
      assert (push_end[0] == push_end[1]);
      assert (complete[0] == complete[1]);
      assert (tile_pair[0] == tile_pair[1]);
    end
  end

`ifdef INVARIANTS
  always_comb begin
    if (started) begin
      assert (u_control.step_count <= 9'(STEPS - 1));
      assert (u_control.last_step == (u_control.step_count == 9'(STEPS - 1)));
      assert (u_original.plane_bytes == {u_control.step_count, 3'd0});
      assert (u_mutated.plane_bytes == u_original.plane_bytes);
      assert (u_mutated.plane_requested == u_original.plane_requested);
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (u_mutated.stream_requested[stream] == u_original.stream_requested[stream]);
      end
    end
  end
`endif

endmodule
