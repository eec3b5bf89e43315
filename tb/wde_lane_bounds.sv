// ============================================================================
// wde_lane_bounds.sv   Tile end bounds and credits at the lanes' pins
// ============================================================================

`timescale 1ns/1ps

// The checkers watch the pins of u_lane0 to u_lane3 from inside the top, which
// the design's own bench may not do. They are bound into the staging buffer,
// from whose scope the lanes are reached by upward names, and run as the top's
// second bench on the RTL only.

// ============================================================================
// One lane
// ============================================================================

module wde_lane_bounds #(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_credit,
  input  logic         out_valid,
  input  logic         out_last,
  input  logic         buf_go,
  input  logic         ctl_flush,
  input  logic         axi_arvalid,
  input  logic         axi_rvalid,
  input  logic         axi_rready
);

  import wde_tb_pkg::*;

  localparam int STEPS        = 8 * BUILT_ROWS / BUILT_STREAMS;
  localparam int PLANE_WORDS  = BUILT_ROWS / 2;
  localparam int CHUNK_MAX    = (20 * STEPS + 127) / 128;
  localparam int WORDS_MIN    = 4 + PLANE_WORDS + BUILT_STREAMS;
  localparam int WORDS_MAX    = 4 + PLANE_WORDS + BUILT_STREAMS * CHUNK_MAX;
  localparam int FIFO_WORDS   = 128;
  localparam int BURST_WORDS  = 16;

  // An accepted R beat reaches the lanes' in_ pins this many cycles later.
  localparam int DISPATCH     = 2;

  // Cycles from a tile's last word at in_valid to its last row at out_valid,
  // the general bound's margin beyond the step count, and the window for the
  // tile's credits after its last row
  localparam int LAST_ROW_DELAY  = 4;
  localparam int LAST_ROW_MARGIN = 271;
  localparam int CREDIT_WINDOW   = 256;

  // A last word that comes this long after the lane's previous word and after
  // the tile's grant finds the tile's last step taken, if the step does not
  // need the word.
  localparam int SETTLED = STEPS + LAST_ROW_MARGIN;

  // ==========================================================================
  // State since the last reset or flush
  // ==========================================================================

  longint cycle = 0;
  longint start_cycle = 0;
  bit     flushed = 0;
  int     words = 0;
  int     credits = 0;
  longint last_word_cycle = -1;
  int     tiles_received = 0;
  longint grant_cycle [$];

  // Tile being received
  int           tile_start = 0;
  int           tile_words = 0;
  bit           tile_broken = 0;
  logic [127:0] tile_data [WORDS_MAX];

  // Tiles received whole, waiting for their last row
  int     wait_number [$];
  int     wait_end    [$];
  longint wait_cycle  [$];
  longint wait_quiet  [$];
  bit     wait_unread [$];
  bit     overdue_seen = 0;

  // Beats of the bursts requested, and of those whose word or pad has
  // reached the lanes, with the state of the cycle before
  int     requested_beats = 0;
  int     resolved_beats = 0;
  bit [DISPATCH-1:0] accepted = '0;
  bit     arvalid_before = 0;
  int     outstanding_before = 0;
  int     in_flight_before = 0;

  // Credits owed by a deadline
  int     owed_words [$];
  longint owed_row   [$];

  // Figures for the closing note
  int     rows_checked = 0;
  int     unread_tiles = 0;
  int     settled_rows = 0;
  longint delay_least = -1;
  longint delay_most = 0;
  longint credit_most = 0;

  function automatic void clear();
    start_cycle = cycle;
    words = 0;
    credits = 0;
    last_word_cycle = -1;
    tiles_received = 0;
    grant_cycle.delete();
    tile_start = 0;
    tile_words = 0;
    tile_broken = 0;
    wait_number.delete();
    wait_end.delete();
    wait_cycle.delete();
    wait_quiet.delete();
    wait_unread.delete();
    overdue_seen = 0;
    owed_words.delete();
    owed_row.delete();
    requested_beats = 0;
    resolved_beats = 0;
    accepted = '0;
    arvalid_before = 0;
    outstanding_before = 0;
    in_flight_before = 0;
  endfunction

  // ==========================================================================
  // Refill order of the received tile
  // ==========================================================================

  // The encoder rule of the specification, section 4.1, run over the tile's
  // words as they arrived. Returns 1 when fewer words are requested than N,
  // so that the last word is never read, and 0 otherwise or where a symbol
  // has no code.
  function automatic bit last_word_unread();
    int          count [13];
    int          first_code [13];
    int          base [13];
    int          limit [13];
    int          escape;
    int          chunk_words [BUILT_STREAMS];
    int          requested [BUILT_STREAMS];
    int          taken [BUILT_STREAMS];
    int          word_at [BUILT_STREAMS][CHUNK_MAX];
    int          plane = 0;
    int          next = 4;
    int          bytes;
    int          window;
    int          position;
    int          length;
    int          index;
    logic [127:0] head = tile_data[0];

    for (int size = 1; size <= 12; size++) begin
      count[size] = int'(head[6*size-6 +: 6]);
    end
    escape = int'(head[77:72]);
    base[1] = 0;
    first_code[1] = 0;
    for (int size = 2; size <= 12; size++) begin
      base[size] = base[size-1] + count[size-1];
      first_code[size] = (first_code[size-1] + count[size-1]) << 1;
    end
    for (int size = 1; size <= 12; size++) begin
      limit[size] = (first_code[size] + count[size]) << (12 - size);
    end
    for (int stream = 0; stream < BUILT_STREAMS; stream++) begin
      chunk_words[stream] = (int'(tile_data[1][16*stream +: 16]) + 127) / 128;
      requested[stream] = 0;
      taken[stream] = 0;
      if (chunk_words[stream] > CHUNK_MAX) begin
        return 0;
      end
    end

    for (int step = 0; step < STEPS; step++) begin
      // Requests before the step, in priority order
      bytes = step * BUILT_STREAMS;
      if (bytes > 8 * BUILT_ROWS) bytes = 8 * BUILT_ROWS;
      if (plane < PLANE_WORDS && 16 * plane - bytes < 48) begin
        plane++;
        next++;
      end
      for (int stream = 0; stream < BUILT_STREAMS; stream++) begin
        if (requested[stream] < chunk_words[stream] && 128 * requested[stream] - taken[stream] < 128) begin
          word_at[stream][requested[stream]] = next;
          requested[stream]++;
          next++;
        end
      end

      // One symbol of each stream
      for (int stream = 0; stream < BUILT_STREAMS; stream++) begin
        window = 0;
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          position = taken[stream] + bit_index;
          window <<= 1;
          if (position / 128 < requested[stream] && word_at[stream][position / 128] < tile_words) begin
            window |= int'(tile_data[word_at[stream][position / 128]][position % 128]);
          end
        end
        length = 0;
        for (int size = 12; size >= 1; size--) begin
          if (window < limit[size]) begin
            length = size;
          end
        end
        if (length == 0) begin
          return 0;
        end
        index = base[length] + (window >> (12 - length)) - first_code[length];
        taken[stream] += length + ((index == escape) ? 8 : 0);
      end
    end
    return next < tile_words;
  endfunction

  // ==========================================================================
  // Checks at a tile's last row
  // ==========================================================================

  // The general bound counts from the tile's grant where that comes after
  // its last word, because a lane without a grant cannot write the tile's
  // first row.

  function automatic void check_last_row();
    int     number = wait_number.pop_front();
    int     last = wait_end.pop_front();
    longint arrival = wait_cycle.pop_front();
    longint quiet = wait_quiet.pop_front();
    bit     unread = wait_unread.pop_front();
    longint grant = (number < grant_cycle.size()) ? grant_cycle[number] : -1;
    longint delay = cycle - arrival;
    longint start = (grant > arrival) ? grant : arrival;

    overdue_seen = 0;
    rows_checked++;
    if (delay_least < 0 || delay < delay_least) delay_least = delay;
    if (delay > delay_most) delay_most = delay;
    if (grant < 0) begin
      mismatch($sformatf("lane %0d: last row of tile %0d with no grant for it", LANE, number));
    end else if (delay < LAST_ROW_DELAY) begin
      mismatch($sformatf("lane %0d: last row of tile %0d %0d cycles after the tile's last word, %0d at the least",
                         LANE, number, delay, LAST_ROW_DELAY));
    end else if (cycle - start > STEPS + LAST_ROW_MARGIN) begin
      mismatch($sformatf("lane %0d: last row of tile %0d %0d cycles after its last word and grant, %0d at the most",
                         LANE, number, cycle - start, STEPS + LAST_ROW_MARGIN));
    end else if (unread && quiet >= SETTLED && arrival - grant >= SETTLED) begin
      settled_rows++;
      if (delay != LAST_ROW_DELAY) begin
        mismatch($sformatf("lane %0d: last row of tile %0d %0d cycles after an unread last word that came %0d %s",
                           LANE, number, delay, quiet, "cycles after the one before"));
      end
    end
    owed_words.push_back(last);
    owed_row.push_back(cycle);
  endfunction

  // ==========================================================================
  // Pins in every cycle
  // ==========================================================================

  always @(posedge core_clk) begin
    int index;
    cycle++;

    if (core_rst_n !== 1'b1) begin
      clear();
      flushed = 0;
    end else if ($isunknown({in_valid, in_credit, out_valid, out_last, buf_go, ctl_flush})) begin
      mismatch($sformatf("lane %0d: unknown in_valid %b in_credit %b out_valid %b out_last %b buf_go %b ctl_flush %b",
                         LANE, in_valid, in_credit, out_valid, out_last, buf_go, ctl_flush));
    end else if (ctl_flush === 1'b1) begin
      // A word, grant or credit in the flush cycle belongs to the time before it.
      clear();
      flushed = 1;
    end else begin
      if (flushed && (in_credit === 1'b1 || out_valid === 1'b1)) begin
        mismatch($sformatf("lane %0d: in_credit %b out_valid %b in the cycle after a flush", LANE, in_credit,
                           out_valid));
      end
      flushed = 0;

      // Grants and credits
      if (buf_go === 1'b1) begin
        grant_cycle.push_back(cycle);
      end
      if (in_credit === 1'b1) begin
        credits++;
      end

      // Words, tile by tile through each H0
      if (in_valid === 1'b1) begin
        index = words - tile_start;
        if (index == 0) begin
          tile_words = int'(in_data[103:88]);
          tile_broken = (tile_words < WORDS_MIN || tile_words > WORDS_MAX);
        end
        if (!tile_broken) begin
          tile_data[index] = in_data;
        end
        words++;
        if (!tile_broken && index == tile_words - 1) begin
          wait_number.push_back(tiles_received);
          wait_end.push_back(words);
          wait_cycle.push_back(cycle);
          wait_quiet.push_back(cycle - ((last_word_cycle >= 0) ? last_word_cycle : start_cycle));
          wait_unread.push_back(last_word_unread());
          unread_tiles += wait_unread[$];
          tiles_received++;
          tile_start = words;
        end
        last_word_cycle = cycle;
      end

      // A burst is requested the cycle after the top decided on it, when
      // each lane had room for it beyond the words outstanding and in flight.
      if (axi_arvalid === 1'b1 && !arvalid_before) begin
        if (outstanding_before + in_flight_before > FIFO_WORDS - BURST_WORDS) begin
          mismatch($sformatf("lane %0d: burst requested with %0d words outstanding and %0d in flight", LANE,
                             outstanding_before, in_flight_before));
        end
        requested_beats += BURST_WORDS;
      end
      arvalid_before = (axi_arvalid === 1'b1);
      resolved_beats += accepted[DISPATCH-1];
      accepted = {accepted, axi_rvalid === 1'b1 && axi_rready === 1'b1};

      // Credits within the limit of 128 outstanding words, and none for a
      // word that has not been sent
      if (credits > words) begin
        mismatch($sformatf("lane %0d: %0d credits for %0d words since the last reset or flush", LANE, credits,
                           words));
        credits = words;
      end
      if (words - credits > FIFO_WORDS) begin
        mismatch($sformatf("lane %0d: %0d words outstanding", LANE, words - credits));
        credits = words - FIFO_WORDS;
      end

      // Last rows
      if (out_valid === 1'b1 && out_last === 1'b1) begin
        if (wait_cycle.size() == 0) begin
          mismatch($sformatf("lane %0d: last row of tile %0d before the tile's last word", LANE, tiles_received));
        end else begin
          check_last_row();
        end
      end
      if (wait_cycle.size() > 0 && !overdue_seen && wait_number[0] < grant_cycle.size()) begin
        if (cycle - wait_cycle[0] > STEPS + LAST_ROW_MARGIN
            && cycle - grant_cycle[wait_number[0]] > STEPS + LAST_ROW_MARGIN) begin
          mismatch($sformatf("lane %0d: no last row of tile %0d %0d cycles after its last word", LANE,
                             wait_number[0], cycle - wait_cycle[0]));
          overdue_seen = 1;
        end
      end

      // Credits of each tile within the window after its last row
      while (owed_words.size() > 0 && (credits >= owed_words[0] || cycle - owed_row[0] >= CREDIT_WINDOW)) begin
        if (credits < owed_words[0]) begin
          mismatch($sformatf("lane %0d: %0d words up to a tile's last without a credit %0d cycles after its %s",
                             LANE, owed_words[0] - credits, CREDIT_WINDOW, "last row"));
        end else if (cycle - owed_row[0] > credit_most) begin
          credit_most = cycle - owed_row[0];
        end
        void'(owed_words.pop_front());
        void'(owed_row.pop_front());
      end
      outstanding_before = words - credits;
      in_flight_before = requested_beats - resolved_beats;
    end
  end

  final begin
    note($sformatf("lane %0d pins: %0d last rows %0d to %0d cycles after the last word, %0d of %0d %s %0d, %s %0d",
                   LANE, rows_checked, delay_least, delay_most, settled_rows, unread_tiles,
                   "tiles with an unread last word held to", LAST_ROW_DELAY,
                   "credits back by", credit_most));
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind wde_stage wde_lane_bounds #(.LANE (0)) u_lane0_bounds (
  .core_clk    (core_clk),
  .core_rst_n  (u_lane0.core_rst_n),
  .in_valid    (u_lane0.in_valid),
  .in_data     (u_lane0.in_data),
  .in_credit   (u_lane0.in_credit),
  .out_valid   (u_lane0.out_valid),
  .out_last    (u_lane0.out_last),
  .buf_go      (u_lane0.buf_go),
  .ctl_flush   (u_lane0.ctl_flush),
  .axi_arvalid (u_engine.axi_arvalid),
  .axi_rvalid  (u_dispatcher.axi_rvalid),
  .axi_rready  (u_dispatcher.axi_rready)
);

bind wde_stage wde_lane_bounds #(.LANE (1)) u_lane1_bounds (
  .core_clk    (core_clk),
  .core_rst_n  (u_lane1.core_rst_n),
  .in_valid    (u_lane1.in_valid),
  .in_data     (u_lane1.in_data),
  .in_credit   (u_lane1.in_credit),
  .out_valid   (u_lane1.out_valid),
  .out_last    (u_lane1.out_last),
  .buf_go      (u_lane1.buf_go),
  .ctl_flush   (u_lane1.ctl_flush),
  .axi_arvalid (u_engine.axi_arvalid),
  .axi_rvalid  (u_dispatcher.axi_rvalid),
  .axi_rready  (u_dispatcher.axi_rready)
);

bind wde_stage wde_lane_bounds #(.LANE (2)) u_lane2_bounds (
  .core_clk    (core_clk),
  .core_rst_n  (u_lane2.core_rst_n),
  .in_valid    (u_lane2.in_valid),
  .in_data     (u_lane2.in_data),
  .in_credit   (u_lane2.in_credit),
  .out_valid   (u_lane2.out_valid),
  .out_last    (u_lane2.out_last),
  .buf_go      (u_lane2.buf_go),
  .ctl_flush   (u_lane2.ctl_flush),
  .axi_arvalid (u_engine.axi_arvalid),
  .axi_rvalid  (u_dispatcher.axi_rvalid),
  .axi_rready  (u_dispatcher.axi_rready)
);

bind wde_stage wde_lane_bounds #(.LANE (3)) u_lane3_bounds (
  .core_clk    (core_clk),
  .core_rst_n  (u_lane3.core_rst_n),
  .in_valid    (u_lane3.in_valid),
  .in_data     (u_lane3.in_data),
  .in_credit   (u_lane3.in_credit),
  .out_valid   (u_lane3.out_valid),
  .out_last    (u_lane3.out_last),
  .buf_go      (u_lane3.buf_go),
  .ctl_flush   (u_lane3.ctl_flush),
  .axi_arvalid (u_engine.axi_arvalid),
  .axi_rvalid  (u_dispatcher.axi_rvalid),
  .axi_rready  (u_dispatcher.axi_rready)
);
