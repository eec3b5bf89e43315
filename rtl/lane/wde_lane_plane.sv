// ============================================================================
// wde_lane_plane.sv   Byte-plane word buffer
// ============================================================================

module wde_lane_plane #(
  parameter int WORDS = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Refill
  input  logic          reserve,
  input  logic          arrive,
  input  logic [127:0]  arrive_data,
  output logic          room,

  // Merger
  input  logic          consume,
  output logic [63:0]   row_bytes
);

  logic [127:0] slot_word [WORDS];
  logic [2:0]   write_slot;
  logic [2:0]   read_slot;
  logic         read_half;
  logic [2:0]   reserved;
  logic         word_done;

  // --------------------------------------------------------------------------
  // Word slots
  // --------------------------------------------------------------------------

  // Each slot drives its word onto the read mux only when it is the head.
  for (genvar slot = 0; slot < WORDS; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] plane_word;

    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive & (write_slot == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      plane_word <= arrive_data;
    end

    assign slot_word[slot] = {128{read_slot == 3'(slot)}} & plane_word;
  end

  // --------------------------------------------------------------------------
  // Pointers and room
  // --------------------------------------------------------------------------

  // A slot is reserved from the FIFO read until its second half is merged.
  assign word_done = consume & read_half;
  assign room      = reserved < 3'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
      read_half  <= 1'b0;
      reserved   <= 3'd0;
    end else begin
      if (arrive) begin
        write_slot <= (write_slot == 3'(WORDS - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (consume) begin
        read_half <= ~read_half;
      end
      if (word_done) begin
        read_slot <= (read_slot == 3'(WORDS - 1)) ? 3'd0 : read_slot + 3'd1;
      end
      reserved <= reserved + {2'd0, reserve} - {2'd0, word_done};
    end
  end

  // --------------------------------------------------------------------------
  // Row bytes
  // --------------------------------------------------------------------------

  logic [127:0] head_word;

  always_comb begin
    head_word = 128'd0;
    for (int slot = 0; slot < WORDS; slot++) begin
      head_word = head_word | slot_word[slot];
    end
  end

  assign row_bytes = read_half ? head_word[127:64] : head_word[63:0];

endmodule
