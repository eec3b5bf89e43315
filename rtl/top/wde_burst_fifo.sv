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

  // Pointers carry one wrap bit, so a full FIFO differs from an empty one
  logic [POINTER_BITS:0]   write_ptr;
  logic [POINTER_BITS:0]   read_ptr;
  logic [POINTER_BITS:0]   write_next;
  logic [POINTER_BITS:0]   read_next;
  logic                    push_to_head;
  logic [DEPTH-1:0][1:0]   entry_slot;
  logic [DEPTH-1:0]        entry_last;

  // Pointers
  assign write_next = write_ptr + (POINTER_BITS + 1)'(push);
  assign read_next  = read_ptr + (POINTER_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_next;
      read_ptr  <= read_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[write_ptr[POINTER_BITS-1:0]] <= push_slot;
      entry_last[write_ptr[POINTER_BITS-1:0]] <= push_last;
    end
  end

  // Head register
  // The head is registered, so the beat decode starts from a flop and not
  // from the entry multiplexer. A push into an empty FIFO is bypassed.
  assign push_to_head = push & (write_ptr == read_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= write_next != read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_slot <= push_slot;
      head_last <= push_last;
    end else begin
      head_slot <= entry_slot[read_next[POINTER_BITS-1:0]];
      head_last <= entry_last[read_next[POINTER_BITS-1:0]];
    end
  end

endmodule
