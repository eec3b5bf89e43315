// ============================================================================
// wde_lane_fifo.sv   Input FIFO store, read port and credits
// ============================================================================

module wde_lane_fifo (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,

  // Write side
  input  logic          write_valid,
  input  logic [127:0]  write_data,
  output logic [10:0]   write_position,

  // Read port
  input  logic          read,
  input  logic [6:0]    read_address,
  input  logic [3:0]    read_consumer,
  output logic          arrive,
  output logic [3:0]    arrive_consumer,
  output logic [127:0]  arrive_data,

  // Release and credit
  input  logic [7:0]    release_target,
  output logic          credit
);

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  wde_fifo_ram u_ram (
    .clk        (clk),
    .write_en   (write_valid),
    .write_addr (write_position[6:0]),
    .write_data (write_data),
    .read_en    (read),
    .read_addr  (read_address),
    .read_data  (arrive_data)
  );

  // Positions count words of the lane sequence modulo 2048, which covers the
  // distance from the oldest unread word to the furthest prefix read.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= 11'd0;
    end else if (write_valid) begin
      write_position <= write_position + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive          <= 1'b0;
      arrive_consumer <= 4'd0;
    end else begin
      arrive          <= read;
      arrive_consumer <= read_consumer;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A word's place is free once it and every word before it have been read.
  // The release point can jump over a tile's prefix words, so the credits
  // wait in a counter and leave one a cycle. No credit leaves after a flush
  // pulse, because the sender restarts its count at the pulse.
  logic [7:0] release_position;
  logic [7:0] release_step;
  logic [7:0] credit_pending;
  logic       credit_out;

  assign release_step = release_target - release_position;
  assign credit_out   = credit_pending != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_position <= 8'd0;
      credit_pending   <= 8'd0;
      credit           <= 1'b0;
    end else begin
      release_position <= release_target;
      credit_pending   <= credit_pending + release_step - {7'd0, credit_out};
      credit           <= credit_out & ~flush;
    end
  end

endmodule
