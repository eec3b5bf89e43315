// ============================================================================
// wde_lane_control.sv   Lockstep decode control and stage markers
// ============================================================================

module wde_lane_control #(
  parameter int STREAMS      = 8,
  parameter int STEPS        = 256,
  parameter int PREFIX_PLANE = 6,
  parameter int PLANE_BUFFER = 6
) (
  input  logic          clk,
  input  logic          rst,

  // Step conditions
  input  logic [1:0]    loaded,
  input  logic          streams_ready,
  input  logic          push_room,
  input  logic          hold,
  input  logic          plane_pop_decode,
  input  logic          plane_pop_next,

  // Loop stage
  output logic          step,
  output logic          last_step,
  output logic [1:0]    decode_tile,
  output logic          decode_started,

  // Index stage
  output logic          index_valid,
  output logic          index_first,
  output logic          index_bank,

  // Table stage
  output logic          table_valid,
  output logic          table_first,
  output logic          table_last,
  output logic          table_bank
);

  localparam int START_PLANE = (PREFIX_PLANE < PLANE_BUFFER) ? PREFIX_PLANE : PLANE_BUFFER;

  logic [8:0]  step_count;
  logic [7:0]  plane_words;
  logic [7:0]  plane_words_next;
  logic [11:0] plane_needed;
  logic        plane_ready;
  logic        plane_start;
  logic        index_last;

  // --------------------------------------------------------------------------
  // Step condition
  // --------------------------------------------------------------------------

  // A step waits until its plane word has been read, so that the word is in
  // the buffer when the merger takes the row two cycles later.
  assign plane_ready = {plane_words, 4'd0} >= plane_needed;

  // A tile that follows an idle merger (after a reset, a flush or a dry
  // FIFO) starts only with its prefix plane words read, so that it does
  // not stall while the FIFO fills. Behind a tile still in the merger the
  // buffer has no room for them yet, and the start must not wait.
  assign plane_start = decode_started | (plane_words >= 8'(START_PLANE)) | loaded[~decode_tile[0]];

  assign step = loaded[decode_tile[0]] & streams_ready & plane_ready & plane_start & push_room & ~hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count     <= 9'd0;
      last_step      <= 1'b0;
      decode_tile    <= 2'd0;
      decode_started <= 1'b0;
      plane_needed   <= 12'(STREAMS);
    end else if (step & last_step) begin
      step_count     <= 9'd0;
      last_step      <= 1'b0;
      decode_tile    <= decode_tile + 2'd1;
      decode_started <= 1'b0;
      plane_needed   <= 12'(STREAMS);
    end else if (step) begin
      step_count     <= step_count + 9'd1;
      last_step      <= step_count == 9'(STEPS - 2);
      decode_started <= 1'b1;
      plane_needed   <= plane_needed + 12'(STREAMS);
    end
  end

  // --------------------------------------------------------------------------
  // Plane words read for the decoding tile and the next one
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_words      <= 8'd0;
      plane_words_next <= 8'd0;
    end else if (step & last_step) begin
      plane_words      <= plane_words_next + {7'd0, plane_pop_next};
      plane_words_next <= 8'd0;
    end else begin
      plane_words      <= plane_words + {7'd0, plane_pop_decode};
      plane_words_next <= plane_words_next + {7'd0, plane_pop_next};
    end
  end

  // --------------------------------------------------------------------------
  // Stage markers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      index_first <= 1'b0;
      index_last  <= 1'b0;
      index_bank  <= 1'b0;
      table_valid <= 1'b0;
      table_first <= 1'b0;
      table_last  <= 1'b0;
      table_bank  <= 1'b0;
    end else if (~hold) begin
      index_valid <= step;
      index_first <= step_count == 9'd0;
      index_last  <= last_step;
      index_bank  <= decode_tile[0];
      table_valid <= index_valid;
      table_first <= index_first;
      table_last  <= index_last;
      table_bank  <= index_bank;
    end
  end

endmodule
