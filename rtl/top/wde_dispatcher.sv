// ============================================================================
// wde_dispatcher.sv   Read data split among the four lanes
// ============================================================================

module wde_dispatcher #(
  parameter int STREAMS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,
  input  logic            axi_rvalid,
  output logic            axi_rready,
  input  logic [511:0]    axi_rdata,
  input  logic [1:0]      axi_rresp,
  input  logic            axi_rlast,
  input  logic [3:0]      axi_rid,
  input  logic            burst_valid,
  input  logic [1:0]      burst_slot,
  input  logic            burst_last,
  output logic            burst_pop,
  input  logic [3:0]      slot_discard,
  input  logic [3:0][5:0] slot_expert,
  input  logic            flush,
  output logic [1:0]      beat_slot,
  output logic            expert_done,
  output logic            fault_valid,
  output logic            fault_header,
  output logic [3:0]      pad_credit,
  output logic            tile_end,
  output logic            cut_valid,
  output logic [1:0]      cut_slot,
  output logic [13:0]     cut_last,
  output logic [3:0]      in_valid,
  output logic [511:0]    in_data,
  output logic            ctl_tag_valid,
  output logic [5:0]      ctl_tag_expert,
  output logic [11:0]     ctl_tag_tile
);

  // Input register
  logic                   rready_q;
  logic                   accept;
  logic                   r_valid;
  logic [511:0]           r_data;
  logic [1:0]             r_resp;
  logic                   r_last;
  logic [3:0]             r_id;
  logic [3:0]             input_clk;
  logic [3:0]             output_clk;

  // Tile state
  logic [3:0]             beat_index;
  logic                   burst_end;
  logic                   killed;
  logic                   at_header;
  logic                   after_last;
  logic                   last_tile;
  logic [11:0]            tile_number;
  logic [3:0][8:0]        left;
  logic [13:0]            burst_count;

  // Word counts against chunk lengths
  logic                   at_lengths;
  logic                   lengths_beat;
  logic                   count_check;
  logic [3:0][1:0][8:0]   implied_q;
  logic                   lengths_ok_q;
  logic                   count_wrong;
  logic                   count_fault;

  // Last burst of the extent
  logic                   span_valid;
  logic [1:0]             span_slot;
  logic [13:0]            span_base;
  logic [3:0]             span_beat;
  logic                   length_valid;
  logic [1:0]             length_slot;
  logic [13:0]            length_base;
  logic [3:0]             length_beat;
  logic [8:0]             length;
  logic [8:0]             longer_low;
  logic [8:0]             longer_high;
  logic [5:0]             span_bursts;

  // Beat decode
  logic [3:0][18:0]       fields;
  logic [3:0][16*STREAMS-1:0] lengths;
  logic [3:0][8:0]        words;
  logic [3:0][1:0][8:0]   implied_words;
  logic                   lengths_ok;
  logic                   header_last;
  logic                   header_ok;
  logic                   discarded;
  logic                   bad_beat;
  logic                   live;
  logic                   good;
  logic                   extent_end;
  logic                   header;
  logic                   forward_header;
  logic                   middle;
  logic                   trailing;
  logic [3:0]             lane_word;
  logic [3:0]             pad_word;
  logic                   tile_done;
  logic                   finished;
  logic                   truncated;
  logic                   fault_response;
  logic                   fault_format;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The port falls with the raw reset, before the synchronized reset arrives.
  assign axi_rready = rready_q & port_rst_n;
  assign accept     = axi_rvalid & rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      r_valid  <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      r_valid  <= accept;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_input
    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept),
      .scan_en   (scan_en),
      .gated_clk (input_clk[k])
    );

    logic [127:0] word;

    always_ff @(posedge input_clk[k]) begin
      word <= axi_rdata[128*k +: 128];
    end

    assign r_data[128*k +: 128] = word;
  end

  always_ff @(posedge input_clk[0]) begin
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    r_id   <= axi_rid;
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fields[k]  = r_data[128*k+88 +: 19];
      lengths[k] = r_data[128*k +: 16*STREAMS];
    end
  end

  wde_header_check #(
    .STREAMS (STREAMS)
  ) u_check (
    .fields        (fields),
    .lengths       (lengths),
    .words         (words),
    .last_tile     (header_last),
    .header_ok     (header_ok),
    .implied_words (implied_words),
    .lengths_ok    (lengths_ok)
  );

  // Beats of a stopped expert, and beats with no burst outstanding, are
  // dropped without a credit. The abort sequence restores the credits.
  assign discarded  = killed | ~burst_valid | slot_discard[burst_slot];
  assign bad_beat   = (r_resp != 2'b00) | (r_id != 4'd0) | (r_last != burst_end);
  assign live       = r_valid & ~discarded;
  assign good       = live & ~bad_beat;
  assign extent_end = burst_end & burst_last;

  assign header         = good & at_header & ~after_last;
  assign forward_header = header & header_ok;
  assign middle         = good & ~at_header & ~after_last;
  assign trailing       = good & after_last;

  // left counts the lane's words of this tile not yet sent, the header
  // included, so that the header beat loads it without a subtraction.
  always_comb begin
    tile_done = middle;
    for (int k = 0; k < 4; k++) begin
      lane_word[k] = middle & (left[k] > 9'd1);
      pad_word[k]  = (middle & (left[k] <= 9'd1)) | trailing;
      tile_done    = tile_done & (left[k] <= 9'd2);
    end
  end

  // An extent must end after its last tile
  assign finished       = after_last | (tile_done & last_tile);
  assign truncated      = good & extent_end & ~finished;
  assign fault_response = live & bad_beat;
  assign fault_format   = (header & ~header_ok) | truncated | count_fault;

  // ==========================================================================
  // Tile state
  // ==========================================================================

  // Every burst is sixteen beats long, whatever its RLAST says. A misplaced
  // RLAST only marks the beat as an error response, so the burst still
  // retires on its sixteenth beat and the abort drain can finish.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (r_valid && burst_valid) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  assign burst_end = beat_index == 4'd15;
  assign burst_pop = r_valid & burst_end & burst_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      killed      <= 1'b0;
      at_header   <= 1'b1;
      after_last  <= 1'b0;
      tile_number <= '0;
    end else begin
      if (fault_response || fault_format) begin
        killed <= 1'b1;
      end
      if (live && extent_end) begin
        at_header   <= 1'b1;
        after_last  <= 1'b0;
        tile_number <= '0;
      end else if (forward_header) begin
        at_header   <= 1'b0;
        tile_number <= tile_number + 12'd1;
      end else if (tile_done) begin
        at_header  <= 1'b1;
        after_last <= last_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (forward_header) begin
        left[k] <= words[k];
      end else if (lane_word[k]) begin
        left[k] <= left[k] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_header) begin
      last_tile <= header_last;
    end
  end

  // ==========================================================================
  // Word counts against chunk lengths
  // ==========================================================================

  // The lanes place each tile by its word count but take words by its chunk
  // lengths, so the two must agree or a lane ends its tile early or waits
  // for words that never come. The lengths are in H1, the tile's second
  // beat. The check takes two more cycles, so that its adders stay off the
  // fault path.
  assign lengths_beat = middle & at_lengths;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      at_lengths <= 1'b0;
    end else if (forward_header) begin
      at_lengths <= 1'b1;
    end else if (middle) begin
      at_lengths <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lengths_beat) begin
      implied_q    <= implied_words;
      lengths_ok_q <= lengths_ok;
    end
  end

  // left has already counted H1 off, so it holds N - 1 here.
  always_comb begin
    count_wrong = ~lengths_ok_q;
    for (int k = 0; k < 4; k++) begin
      count_wrong = count_wrong | (implied_q[k][0] + implied_q[k][1] != left[k] + 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count_check <= 1'b0;
      count_fault <= 1'b0;
    end else begin
      count_check <= lengths_beat;
      count_fault <= count_check & count_wrong;
    end
  end

  // Bursts of this expert received so far
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      burst_count <= '0;
    end else if (live && extent_end) begin
      burst_count <= '0;
    end else if (live && burst_end) begin
      burst_count <= burst_count + 14'd1;
    end
  end

  // ==========================================================================
  // Last burst of the extent
  // ==========================================================================

  // The last tile ends at its header beat plus the longest lane sequence. The
  // burst that holds that beat is found over three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= forward_header & header_last;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_header) begin
      span_slot <= burst_slot;
      span_base <= burst_count;
      span_beat <= beat_index;
      longer_low  <= (words[1] > words[0]) ? words[1] : words[0];
      longer_high <= (words[3] > words[2]) ? words[3] : words[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      length_slot <= span_slot;
      length_base <= span_base;
      length_beat <= span_beat;
      length      <= (longer_high > longer_low) ? longer_high : longer_low;
    end
  end

  assign span_bursts = 6'(({6'd0, length_beat} + {1'b0, length} - 10'd1) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      cut_slot <= length_slot;
      cut_last <= length_base + {8'd0, span_bursts};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Lane words leave straight from these registers, with no logic on the way
  // to the far lanes.
  for (genvar k = 0; k < 4; k++) begin : g_output
    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (r_valid),
      .scan_en   (scan_en),
      .gated_clk (output_clk[k])
    );

    logic [127:0] word;

    always_ff @(posedge output_clk[k]) begin
      word <= r_data[128*k +: 128];
    end

    assign in_data[128*k +: 128] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= '0;
      ctl_tag_valid <= 1'b0;
      pad_credit    <= '0;
      tile_end      <= 1'b0;
      expert_done   <= 1'b0;
      fault_valid   <= 1'b0;
    end else begin
      in_valid      <= {4{forward_header}} | lane_word;
      ctl_tag_valid <= forward_header;
      pad_credit    <= pad_word;
      tile_end      <= tile_done;
      expert_done   <= good & extent_end & finished;
      fault_valid   <= fault_response | fault_format;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_header) begin
      ctl_tag_expert <= slot_expert[burst_slot];
      ctl_tag_tile   <= tile_number;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      beat_slot    <= burst_slot;
      fault_header <= ~fault_response;
    end
  end

endmodule
