// ============================================================================
// wde_queue_order.sv   Best and worst pending entry of the queue
// ============================================================================

module wde_queue_order #(
  parameter int ENTRIES  = 8,
  parameter int KEY_BITS = 22
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0] key,
  input  logic [ENTRIES-1:0]               pending,
  output logic [ENTRIES-1:0]               best,
  output logic [ENTRIES-1:0]               worst
);

  localparam int PAIRS    = ENTRIES * (ENTRIES - 1) / 2;
  localparam int LOW_BITS = KEY_BITS / 2;

  // Position of the pair (i, j), i < j, in the upper triangle
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0]                above;
  logic [ENTRIES-1:0][ENTRIES-1:0] ranks_above;
  logic [ENTRIES-1:0]              best_next;
  logic [ENTRIES-1:0]              worst_next;

  // Pairwise compare stage
  // Each key is compared in two halves side by side, because one compare
  // over the whole key is a carry chain too long for the cycle.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic high_above;
      logic high_equal;
      logic low_above;

      assign high_above = key[i][KEY_BITS-1:LOW_BITS] > key[j][KEY_BITS-1:LOW_BITS];
      assign high_equal = key[i][KEY_BITS-1:LOW_BITS] == key[j][KEY_BITS-1:LOW_BITS];
      assign low_above  = key[i][LOW_BITS-1:0] > key[j][LOW_BITS-1:0];

      always_ff @(posedge clk) begin
        above[pair(i, j)] <= high_above | (high_equal & low_above);
      end
    end
  end

  // Selection stage
  // Keys are unique, because their low bits hold the inverted expert number.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          ranks_above[i][j] = above[pair(i, j)];
        end else if (i > j) begin
          ranks_above[i][j] = ~above[pair(j, i)];
        end else begin
          ranks_above[i][j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      best_next[i]  = pending[i];
      worst_next[i] = pending[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (i != j) begin
          best_next[i]  = best_next[i] & (~pending[j] | ranks_above[i][j]);
          worst_next[i] = worst_next[i] & (~pending[j] | ~ranks_above[i][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best  <= '0;
      worst <= '0;
    end else begin
      best  <= best_next;
      worst <= worst_next;
    end
  end

endmodule
