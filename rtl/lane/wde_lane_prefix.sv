// ============================================================================
// wde_lane_prefix.sv   Early reads of a tile's fixed leading words
// ============================================================================

module wde_lane_prefix #(
  parameter int STREAMS      = 8,
  parameter int PREFIX_PLANE = 6
) (
  input  logic                clk,
  input  logic                rst,

  // FIFO and read port
  input  logic [10:0]         write_position,
  input  logic                port_busy,
  output logic                read,
  output logic [6:0]          read_address,
  output logic [3:0]          read_consumer,

  // Consumers
  input  logic [STREAMS:0]    room,
  input  logic [STREAMS:0]    pending_previous,
  input  logic [STREAMS:0]    complete,

  // Tile progress
  input  logic [1:0]          decode_tile,
  input  logic                decode_started,
  input  logic [1:0]          loaded,
  input  logic [10:0]         word_count,
  output logic [1:0]          prefix_tile,
  output logic                prefix_done,
  output logic [21:0]         tile_base,
  output logic                previous_written
);

  // Word positions within a tile are H0 to H3, then step 0 (P, S0, S1 and
  // on), step 1 (the same), then the plane words of steps 2 to 6.
  localparam int STEP1_PLANE = 5 + STREAMS;

  // Plane words read ahead of the second stream words: the first two, and
  // from 7 streams on those that steps 0 to STREAMS need. Where every stream
  // holds two words up to a tile's last step, the next tile's second words
  // take the port for STREAMS cycles after that step, and step STREAMS would
  // otherwise wait a cycle for its plane word.
  localparam int EARLY_PLANE = (STREAMS > 6) ? (STREAMS * (STREAMS + 1) + 15) / 16 : 2;

  function automatic logic [4:0] plane_position(input logic [2:0] word);
    if (word == 3'd0) begin
      return 5'd4;
    end else if (word == 3'd1) begin
      return 5'(STEP1_PLANE);
    end else begin
      return 5'(4 + 2 * STREAMS) + {2'd0, word};
    end
  endfunction

  logic [10:0] base;
  logic [2:0]  header_count;
  logic [2:0]  plane_count;
  logic [1:0]  stream_count [STREAMS];

  // --------------------------------------------------------------------------
  // Eligible words
  // --------------------------------------------------------------------------

  logic [10:0]        available;
  logic [STREAMS:0]   previous_done;
  logic [4:0]         header_offset;
  logic [4:0]         plane_offset;
  logic [4:0]         stream_offset [STREAMS];
  logic               header_eligible;
  logic               plane_eligible;
  logic [STREAMS-1:0] stream_eligible;

  // Words of the prefix tile already written into the FIFO
  assign available = write_position - base;

  function automatic logic present(input logic [10:0] written, input logic [4:0] offset);
    return ~written[10] & (written > {6'd0, offset});
  endfunction

  // A consumer takes prefix words only after the last word of the previous
  // tile that it will receive has been read.
  assign previous_done = ~pending_previous & ((decode_tile == prefix_tile) ? '1 : complete);

  assign header_offset   = {2'd0, header_count};
  assign plane_offset    = plane_position(plane_count);
  assign header_eligible = (header_count < 3'd4) & present(available, header_offset);
  assign plane_eligible  = (plane_count < 3'(PREFIX_PLANE)) & present(available, plane_offset)
                         & room[0] & previous_done[0];

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_offset[stream]   = (stream_count[stream] == 2'd0) ? 5'(5 + stream) : 5'(STEP1_PLANE + 1 + stream);
      stream_eligible[stream] = (stream_count[stream] < 2'd2) & present(available, stream_offset[stream])
                              & room[stream + 1] & previous_done[stream + 1];
    end
  end

  // Every word before the prefix tile's base is in the FIFO
  assign previous_written = ~available[10];

  // --------------------------------------------------------------------------
  // Choice of the next word
  // --------------------------------------------------------------------------

  logic               choose_header;
  logic               choose_plane;
  logic [STREAMS-1:0] choose_stream;
  logic [STREAMS-1:0] stream_first;
  logic [STREAMS-1:0] stream_second;
  logic               plane_early;
  logic [4:0]         offset;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_first[stream]  = stream_eligible[stream] & (stream_count[stream] == 2'd0);
      stream_second[stream] = stream_eligible[stream] & (stream_count[stream] != 2'd0);
    end
  end

  assign plane_early = plane_eligible & (plane_count < 3'(EARLY_PLANE));

  // Words go in order of need. The header comes first, then the first word
  // of every stream (step 0 decodes from it), the early plane words
  // (merged two cycles after their steps), the second stream words and the
  // rest of the plane.
  always_comb begin
    choose_header = 1'b0;
    choose_plane  = 1'b0;
    choose_stream = '0;
    if (header_eligible) begin
      choose_header = 1'b1;
    end else if (stream_first != '0) begin
      choose_stream = stream_first & (~stream_first + 1'b1);
    end else if (plane_early) begin
      choose_plane = 1'b1;
    end else if (stream_second != '0) begin
      choose_stream = stream_second & (~stream_second + 1'b1);
    end else begin
      choose_plane = plane_eligible;
    end
  end

  always_comb begin
    offset        = 5'd0;
    read_consumer = 4'd0;
    if (choose_header) begin
      offset        = header_offset;
      read_consumer = {2'b11, header_count[1:0]};
    end else if (choose_plane) begin
      offset        = plane_offset;
      read_consumer = 4'd0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      offset        = offset | ({5{choose_stream[stream]}} & stream_offset[stream]);
      read_consumer = read_consumer | ({4{choose_stream[stream]}} & 4'(stream + 1));
    end
  end

  assign read         = ~port_busy & (header_eligible | plane_eligible | (stream_eligible != '0));
  assign read_address = base[6:0] + {2'd0, offset};

  // --------------------------------------------------------------------------
  // Progress and move to the next tile
  // --------------------------------------------------------------------------

  logic streams_done;
  logic tile_started;
  logic move;

  always_comb begin
    streams_done = 1'b1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      streams_done = streams_done & (stream_count[stream] == 2'd2);
    end
  end

  assign prefix_done = (header_count == 3'd4) & (plane_count == 3'(PREFIX_PLANE)) & streams_done;

  // The next tile's header goes into the bank of the tile before this one,
  // so the move waits until that tile has left the merger.
  assign tile_started = ((decode_tile == prefix_tile) & decode_started) | (decode_tile == prefix_tile + 2'd1);
  assign move         = prefix_done & loaded[prefix_tile[0]] & tile_started & ~loaded[~prefix_tile[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_tile  <= 2'd0;
      base         <= 11'd0;
      tile_base    <= 22'd0;
      header_count <= 3'd0;
      plane_count  <= 3'd0;
    end else if (move) begin
      prefix_tile  <= prefix_tile + 2'd1;
      base         <= base + word_count;
      header_count <= 3'd0;
      plane_count  <= 3'd0;
      if (prefix_tile[0]) begin
        tile_base[10:0] <= base + word_count;
      end else begin
        tile_base[21:11] <= base + word_count;
      end
    end else if (read) begin
      header_count <= header_count + {2'd0, choose_header};
      plane_count  <= plane_count + {2'd0, choose_plane};
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (rst | move) begin
        stream_count[stream] <= 2'd0;
      end else if (read & choose_stream[stream]) begin
        stream_count[stream] <= stream_count[stream] + 2'd1;
      end
    end
  end

endmodule
