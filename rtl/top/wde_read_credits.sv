// ============================================================================
// wde_read_credits.sv   Lane FIFO read credits
// ============================================================================

module wde_read_credits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restore,
  input  logic       launch,
  input  logic [3:0] in_credit,
  input  logic [3:0] pad_credit,
  output logic       credit_ok
);

  localparam logic [7:0] FIFO_WORDS  = 8'd128;
  localparam logic [7:0] BURST_WORDS = 8'd16;

  logic [3:0]      in_credit_q;
  logic [3:0][7:0] credit;
  logic [3:0]      room;

  // Lane credit pulses arrive from across the block, so they are registered
  // here before use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_q <= '0;
    end else begin
      in_credit_q <= in_credit;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n || restore) begin
        credit[k] <= FIFO_WORDS;
      end else begin
        credit[k] <= credit[k] + 8'(in_credit_q[k]) + 8'(pad_credit[k]) - (launch ? BURST_WORDS : 8'd0);
      end
    end
  end

  // A burst needs sixteen free words in every lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = credit[k] >= BURST_WORDS;
    end
  end

  assign credit_ok = &room;

endmodule
