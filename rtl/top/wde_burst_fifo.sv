// ============================================================================
// wde_burst_fifo.sv   Bursts in flight and the expert of each
// ============================================================================

module wde_burst_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_slot,
  input  logic       push_last,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_slot,
  output logic       head_last
);

  // Credits allow at most eight bursts in flight
  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 3;

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   count;
  logic [DEPTH-1:0][1:0]   entry_slot;
  logic [DEPTH-1:0]        entry_last;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + POINTER_BITS'(push);
      read_ptr  <= read_ptr + POINTER_BITS'(pop);
      count     <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[write_ptr] <= push_slot;
      entry_last[write_ptr] <= push_last;
    end
  end

  assign head_valid = count != '0;
  assign head_slot  = entry_slot[read_ptr];
  assign head_last  = entry_last[read_ptr];

endmodule
