// ============================================================================
// wde_lane_queue.sv   Refill word positions and FIFO reads
// ============================================================================

module wde_lane_queue #(
  parameter int STREAMS       = 8,
  parameter int PREFIX_LENGTH = 26
) (
  input  logic                clk,
  input  logic                rst,

  // Step requests
  input  logic                push,
  input  logic [STREAMS:0]    push_mask,
  input  logic                push_end,
  input  logic [1:0]          push_tile,
  output logic                push_room,

  // Consumers and FIFO
  input  logic [STREAMS:0]    room,
  input  logic [7:0]          write_position,

  // Prefix reads
  input  logic [1:0]          prefix_tile,
  input  logic                prefix_done,
  input  logic [21:0]         tile_base,
  output logic [STREAMS:0]    pending_previous,

  // Read port
  output logic                read,
  output logic [6:0]          read_address,
  output logic [3:0]          read_consumer,
  output logic [7:0]          release_target
);

  localparam int CONSUMERS = STREAMS + 1;

  logic [10:0] release_position;

  // --------------------------------------------------------------------------
  // Step register and word positions
  // --------------------------------------------------------------------------

  // The requests of one step take consecutive positions in the lane's word
  // sequence, plane first, then streams in order. A tile's last step moves
  // the next position past the following tile's prefix words.
  logic                 step_valid;
  logic [STREAMS:0]     step_mask;
  logic                 step_end;
  logic [1:0]           step_tile;
  logic [10:0]          next_position;
  logic [3:0]           rank [CONSUMERS];
  logic [3:0]           step_words;
  logic [10:0]          next_base;
  logic [CONSUMERS-1:0] full;
  logic                 drain;

  always_comb begin
    step_words = 4'd0;
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      rank[consumer] = step_words;
      step_words     = step_words + {3'd0, step_mask[consumer]};
    end
  end

  // The next tile's base is set when the prefix reads move on to it.
  assign next_base = step_tile[0] ? tile_base[10:0] : tile_base[21:11];
  assign drain     = step_valid & ((step_mask & full) == '0) & (~step_end | (prefix_tile != step_tile));
  assign push_room = ~step_valid | drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (push) begin
      step_valid <= 1'b1;
    end else if (drain) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      step_mask <= push_mask;
      step_end  <= push_end;
      step_tile <= push_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= 11'(PREFIX_LENGTH);
    end else if (drain & step_end) begin
      next_position <= next_base + 11'(PREFIX_LENGTH);
    end else if (drain) begin
      next_position <= next_position + {7'd0, step_words};
    end
  end

  // --------------------------------------------------------------------------
  // Position queues, one per consumer
  // --------------------------------------------------------------------------

  logic [6:0]           head_address [CONSUMERS];
  logic [7:0]           fill;
  logic [CONSUMERS-1:0] eligible;
  logic [CONSUMERS-1:0] grant;

  assign grant = eligible & (~eligible + 1'b1);

  for (genvar consumer = 0; consumer < CONSUMERS; consumer++) begin : g_consumer
    // The plane can have up to four words requested ahead, a stream two.
    localparam int DEPTH = (consumer == 0) ? 4 : 2;
    localparam int BITS  = (consumer == 0) ? 2 : 1;

    logic [6:0]      entry_address [DEPTH];
    logic [1:0]      entry_tile [DEPTH];
    logic [BITS-1:0] write_slot;
    logic [BITS-1:0] read_slot;
    logic [BITS:0]   count;
    logic            load;
    logic            take;
    logic [6:0]      offset;
    logic [1:0]      head_tile;
    logic            previous;

    assign load = drain & step_mask[consumer];
    assign take = grant[consumer];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot <= '0;
        read_slot  <= '0;
        count      <= '0;
      end else begin
        if (load) begin
          write_slot <= write_slot + 1'b1;
        end
        if (take) begin
          read_slot <= read_slot + 1'b1;
        end
        count <= count + (BITS + 1)'(load) - (BITS + 1)'(take);
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (load & (write_slot == BITS'(slot))) begin
          entry_address[slot]  <= next_position[6:0] + {3'd0, rank[consumer]};
          entry_tile[slot]     <= step_tile;
        end
      end
    end

    // Requested words lie less than 64 places past the release point, so
    // the low address bits place them against the FIFO fill.
    assign full[consumer]         = count == (BITS + 1)'(DEPTH);
    assign head_address[consumer] = entry_address[read_slot];
    assign head_tile              = entry_tile[read_slot];
    assign offset                 = head_address[consumer] - release_position[6:0];

    // A word waits while its tile's prefix words are still being read,
    // because every consumer takes its prefix words first.
    assign eligible[consumer] = (count != '0) & ({1'b0, offset} < fill) & room[consumer]
                              & ((head_tile != prefix_tile) | prefix_done);

    // Requests of the tile before the prefix tile, still unread
    always_comb begin
      previous = step_valid & step_mask[consumer] & (step_tile + 2'd1 == prefix_tile);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if ((BITS'(slot) - read_slot) < BITS'(count) || count == (BITS + 1)'(DEPTH)) begin
          previous = previous | (entry_tile[slot] + 2'd1 == prefix_tile);
        end
      end
    end

    assign pending_previous[consumer] = previous;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  assign read = eligible != '0;

  always_comb begin
    read_address  = 7'd0;
    read_consumer = 4'd0;
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      read_address  = read_address | ({7{grant[consumer]}} & head_address[consumer]);
      read_consumer = read_consumer | ({4{grant[consumer]}} & 4'(consumer));
    end
  end

  // --------------------------------------------------------------------------
  // Release point
  // --------------------------------------------------------------------------

  // Words are read out of order across consumers, so each read sets a flag
  // and the release point walks over the flags in sequence order. At the end
  // of a tile's requests it passes the tile's unread words as they are
  // written, and it jumps over the next tile's prefix once those words have
  // been read. The credits follow the release point.
  logic [63:0] done;
  logic [1:0]  release_tile;
  logic [10:0] region_end;
  logic        region_open;
  logic        at_end;
  logic        jump;
  logic        walk;
  logic        skip;
  logic [10:0] jump_base;

  assign at_end    = ~region_open & (release_position == region_end);
  assign jump      = at_end & (((prefix_tile == release_tile + 2'd1) & prefix_done)
                             | (prefix_tile == release_tile + 2'd2));
  assign walk      = ~at_end & done[release_position[5:0]];
  assign jump_base = release_tile[0] ? tile_base[10:0] : tile_base[21:11];

  // Words past a tile's last request and before the next tile's base are
  // never read. The next tile's base is known once the prefix has moved on.
  assign skip      = at_end & ~jump & (prefix_tile != release_tile) & (release_position != jump_base)
                   & (fill != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_position <= 11'd0;
      release_tile     <= 2'd3;
      region_end       <= 11'd0;
      region_open      <= 1'b0;
    end else begin
      if (jump) begin
        release_position <= jump_base + 11'(PREFIX_LENGTH);
        release_tile     <= release_tile + 2'd1;
      end else if (walk | skip) begin
        release_position <= release_position + 11'd1;
      end
      if (drain & step_end) begin
        region_end  <= next_position + {7'd0, step_words};
        region_open <= 1'b0;
      end else if (jump) begin
        region_open <= 1'b1;
      end else if (skip) begin
        region_end  <= region_end + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (rst) begin
        done[slot] <= 1'b0;
      end else if (read & (read_address[5:0] == 6'(slot))) begin
        done[slot] <= 1'b1;
      end else if (walk & (release_position[5:0] == 6'(slot))) begin
        done[slot] <= 1'b0;
      end
    end
  end

  assign release_target = release_position[7:0];
  assign fill           = write_position - release_position[7:0];

endmodule
