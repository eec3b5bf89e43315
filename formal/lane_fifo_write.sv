// ============================================================================
// lane_fifo_write.sv   Lane FIFO under its write enable and a mutated one
// ============================================================================

// The store is cut out of both copies by the proof script. Its contents are
// followed at one address, tracked_address, which the solver picks and then
// holds, so the proof covers every address. A flag marks the two copies'
// words there as possibly different. It is set when only one copy writes
// the address and cleared when both write it, since both take the same data.
module lane_fifo_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         word_valid,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [6:0]   read_address,
  input  logic [3:0]   read_consumer,
  input  logic [7:0]   release_target,
  input  logic [6:0]   tracked_address
);

  logic         write_valid [2];
  logic [10:0]  write_position [2];
  logic         arrive [2];
  logic [3:0]   arrive_consumer [2];
  logic [127:0] arrive_data [2];
  logic         credit [2];

  // --------------------------------------------------------------------------
  // Write enable as the lane forms it, original and mutated
  // --------------------------------------------------------------------------

  lane_write_enable u_enable (
    .word_valid  (word_valid),
    .rst         (rst),
    .write_valid (write_valid[0])
  );

  lane_write_enable_mutated u_enable_mutated (
    .word_valid  (word_valid),
    .rst         (rst),
    .write_valid (write_valid[1])
  );

  // --------------------------------------------------------------------------
  // FIFO copies
  // --------------------------------------------------------------------------

  wde_lane_fifo u_original (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .write_valid     (write_valid[0]),
    .write_data      (write_data),
    .write_position  (write_position[0]),
    .read            (read),
    .read_address    (read_address),
    .read_consumer   (read_consumer),
    .arrive          (arrive[0]),
    .arrive_consumer (arrive_consumer[0]),
    .arrive_data     (arrive_data[0]),
    .release_target  (release_target),
    .credit          (credit[0])
  );

  wde_lane_fifo u_mutated (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .write_valid     (write_valid[1]),
    .write_data      (write_data),
    .write_position  (write_position[1]),
    .read            (read),
    .read_address    (read_address),
    .read_consumer   (read_consumer),
    .arrive          (arrive[1]),
    .arrive_consumer (arrive_consumer[1]),
    .arrive_data     (arrive_data[1]),
    .release_target  (release_target),
    .credit          (credit[1])
  );

  // --------------------------------------------------------------------------
  // Reset first, then a fixed tracked address
  // --------------------------------------------------------------------------

  logic       started = 1'b0;
  logic [6:0] tracked_held;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    tracked_held <= tracked_address;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assume (tracked_address == tracked_held);
    end
  end

  // --------------------------------------------------------------------------
  // Places written since the last reset or flush
  // --------------------------------------------------------------------------

  // A read names only a place whose word is in the FIFO, and a reset or
  // flush leaves the FIFO empty (Ladysmith-WDE Specification, sections 4.2,
  // 5.2 and 10.2). Writes since a reset fill the places from 0 up, so a
  // place holds a word once it lies below the write position or the
  // position has passed place 127.
  logic wrapped;
  logic written;

  always_ff @(posedge clk) begin
    if (rst) begin
      wrapped <= 1'b0;
    end else if (write_valid[0] && write_position[0][6:0] == 7'd127) begin
      wrapped <= 1'b1;
    end
  end

  assign written = wrapped || tracked_address < write_position[0][6:0];

  always_comb begin
    if (read && !wrapped) begin
      assume (read_address < write_position[0][6:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Word at the tracked address
  // --------------------------------------------------------------------------

  logic hit [2];
  logic differs = 1'b0;

  assign hit[0] = write_valid[0] && write_position[0][6:0] == tracked_address;
  assign hit[1] = write_valid[1] && write_position[1][6:0] == tracked_address;

  always_ff @(posedge clk) begin
    if (hit[0] && hit[1]) begin
      differs <= 1'b0;
    end else if (hit[0] || hit[1]) begin
      differs <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Equal state, and no read of a word that may differ
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (write_position[0] == write_position[1]);
      assert (arrive[0] == arrive[1]);
      assert (arrive_consumer[0] == arrive_consumer[1]);
      assert (credit[0] == credit[1]);
      assert (u_original.release_position == u_mutated.release_position);
      assert (u_original.credit_pending == u_mutated.credit_pending);
      assert (!(read && read_address == tracked_address && differs));
      assert (!(differs && written));
    end
  end

endmodule
