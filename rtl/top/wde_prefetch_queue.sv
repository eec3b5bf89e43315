// ============================================================================
// wde_prefetch_queue.sv   Pending experts, residency and fetch selection
// ============================================================================

module wde_prefetch_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        msg_valid,
  input  logic [63:0] msg_data,
  output logic        msg_pop,
  input  logic        fetch_request,
  input  logic [1:0]  fetch_slot,
  output logic        fetch_start,
  output logic [5:0]  fetch_expert,
  output logic [27:0] fetch_base,
  output logic [11:0] fetch_pages,
  input  logic        complete_valid,
  input  logic [1:0]  complete_slot,
  input  logic        abort_valid,
  input  logic [3:0]  abort_slots,
  input  logic [3:0]  requeue_slots,
  output logic        retire_abort,
  output logic [1:0]  retire_slot,
  output logic        score_drop
);

  localparam int ENTRIES = 8;

  localparam logic [1:0] OP_SCORE  = 2'b01;
  localparam logic [1:0] OP_RETIRE = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    SETTLE_A,
    SETTLE_B
  } state_t;

  state_t state;

  // Entries
  logic [ENTRIES-1:0]         valid;
  logic [ENTRIES-1:0]         fetching;
  logic [ENTRIES-1:0][1:0]    slot;
  logic [ENTRIES-1:0][5:0]    expert;
  logic [ENTRIES-1:0][15:0]   score;
  logic [ENTRIES-1:0][27:0]   base;
  logic [ENTRIES-1:0][11:0]   pages;
  logic [ENTRIES-1:0][21:0]   key;
  logic [ENTRIES-1:0]         entry_clk;
  logic [63:0]                resident;

  // Ranking
  logic [ENTRIES-1:0]         best;
  logic [ENTRIES-1:0]         worst;

  // Read engine events waiting to be applied
  logic [3:0]                 complete_pending;
  logic [3:0]                 abort_pending;
  logic [3:0]                 requeue_pending;
  logic [3:0]                 complete_pick;
  logic                       events;
  logic                       apply;

  // Message under decision
  logic                       msg_capture;
  logic [1:0]                 msg_op;
  logic [5:0]                 msg_expert;
  logic [15:0]                msg_score;
  logic [27:0]                msg_base;
  logic [11:0]                msg_pages;
  logic [ENTRIES-1:0]         msg_match;
  logic [ENTRIES-1:0]         msg_better;
  logic [ENTRIES-1:0]         score_above;
  logic [ENTRIES-1:0]         score_equal;
  logic [ENTRIES-1:0]         number_below;
  logic                       msg_resident;

  // Decision
  logic                       idle;
  logic                       select;
  logic                       decide;
  logic                       is_score;
  logic                       is_retire;
  logic                       hit_fetching;
  logic                       hit_pending;
  logic                       any_free;
  logic                       placeable;
  logic [ENTRIES-1:0]         first_free;
  logic [ENTRIES-1:0]         load;
  logic [ENTRIES-1:0]         complete_hit;
  logic [ENTRIES-1:0]         abort_hit;
  logic [ENTRIES-1:0]         requeue_hit;
  logic [ENTRIES-1:0]         retire_hit;
  logic [5:0]                 complete_expert;
  logic                       resident_load;
  logic [5:0]                 resident_expert;
  logic [1:0]                 match_slot;
  logic [5:0]                 best_expert;
  logic [27:0]                best_base;
  logic [11:0]                best_pages;

  // ==========================================================================
  // Operation sequence
  // ==========================================================================

  // One operation at a time, then two cycles for the ranking to follow the
  // entries, so every decision sees the ranking of the current entries.
  assign events  = |complete_pending | |abort_pending | |requeue_pending;
  assign idle    = state == IDLE;
  assign select  = idle & ~events & fetch_request & |best;
  assign msg_pop = idle & ~events & ~select & msg_valid;
  assign decide  = state == DECIDE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (events || select) begin
            state <= SETTLE_A;
          end else if (msg_valid) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= SETTLE_A;
        end
        SETTLE_A: begin
          state <= SETTLE_B;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read engine events
  // ==========================================================================

  // Completions are applied one slot at a time
  always_comb begin
    complete_pick = '0;
    for (int s = 3; s >= 0; s--) begin
      if (complete_pending[s]) begin
        complete_pick = 4'(1 << s);
      end
    end
  end

  assign apply = idle & events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_pending <= '0;
      abort_pending    <= '0;
      requeue_pending  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (complete_valid && complete_slot == 2'(s)) begin
          complete_pending[s] <= 1'b1;
        end else if (apply && complete_pick[s]) begin
          complete_pending[s] <= 1'b0;
        end
        if (abort_valid && abort_slots[s]) begin
          abort_pending[s] <= 1'b1;
        end else if (apply) begin
          abort_pending[s] <= 1'b0;
        end
        if (abort_valid && requeue_slots[s]) begin
          requeue_pending[s] <= 1'b1;
        end else if (apply) begin
          requeue_pending[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    complete_expert = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      complete_hit[i] = apply & valid[i] & fetching[i] & complete_pick[slot[i]];
      abort_hit[i]    = apply & valid[i] & fetching[i] & abort_pending[slot[i]];
      requeue_hit[i]  = apply & valid[i] & fetching[i] & requeue_pending[slot[i]];
      complete_expert = complete_expert | (complete_hit[i] ? expert[i] : 6'd0);
    end
  end

  // ==========================================================================
  // Message lookup
  // ==========================================================================

  // Rank of the message against each entry, by score and then by the lower
  // expert number, in two compares side by side to keep the carry chain short
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      score_above[i]  = msg_data[55:40] > score[i];
      score_equal[i]  = msg_data[55:40] == score[i];
      number_below[i] = msg_data[61:56] < expert[i];
    end
  end

  // The lookup is loaded in every idle cycle with a message waiting, and only
  // the cycle of msg_pop is used. The enable then does not wait for the
  // fetch selection, which is late.
  assign msg_capture = idle & msg_valid;

  always_ff @(posedge clk) begin
    if (msg_capture) begin
      msg_op       <= msg_data[63:62];
      msg_expert   <= msg_data[61:56];
      msg_score    <= msg_data[55:40];
      msg_base     <= msg_data[39:12];
      msg_pages    <= msg_data[11:0];
      msg_resident <= resident[msg_data[61:56]];
      for (int i = 0; i < ENTRIES; i++) begin
        msg_match[i]  <= valid[i] & (expert[i] == msg_data[61:56]);
        msg_better[i] <= score_above[i] | (score_equal[i] & number_below[i]);
      end
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  assign is_score     = decide & (msg_op == OP_SCORE) & (msg_pages != 12'd0);
  assign is_retire    = decide & (msg_op == OP_RETIRE);
  assign hit_fetching = |(msg_match & fetching);
  assign hit_pending  = |(msg_match & ~fetching);
  assign any_free     = |(~valid);
  assign placeable    = is_score & ~msg_resident & ~hit_fetching & ~hit_pending;

  always_comb begin
    first_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        first_free = ENTRIES'(1 << i);
      end
    end
  end

  // A queued expert takes the new score in place. A new expert takes a free
  // entry, or else replaces the worst pending entry if it ranks above it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      load[i] = (is_score & ~msg_resident & hit_pending & msg_match[i])
              | (placeable & any_free & first_free[i])
              | (placeable & ~any_free & worst[i] & msg_better[i]);
      retire_hit[i] = is_retire & msg_match[i];
    end
  end

  always_comb begin
    match_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match_slot = match_slot | (msg_match[i] ? slot[i] : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_abort <= 1'b0;
      retire_slot  <= '0;
      score_drop   <= 1'b0;
    end else begin
      retire_abort <= is_retire & hit_fetching;
      retire_slot  <= match_slot;
      score_drop   <= placeable & ~any_free;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      fetching <= '0;
      slot     <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (load[i]) begin
          valid[i]    <= 1'b1;
          fetching[i] <= 1'b0;
        end else if (complete_hit[i] || abort_hit[i] || retire_hit[i]) begin
          valid[i]    <= 1'b0;
          fetching[i] <= 1'b0;
        end else if (requeue_hit[i]) begin
          fetching[i] <= 1'b0;
        end else if (select && best[i]) begin
          fetching[i] <= 1'b1;
          slot[i]     <= fetch_slot;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [5:0]  entry_expert;
    logic [15:0] entry_score;
    logic [27:0] entry_base;
    logic [11:0] entry_pages;

    always_ff @(posedge entry_clk[i]) begin
      entry_expert <= msg_expert;
      entry_score  <= msg_score;
      entry_base   <= msg_base;
      entry_pages  <= msg_pages;
    end

    assign expert[i] = entry_expert;
    assign score[i]  = entry_score;
    assign base[i]   = entry_base;
    assign pages[i]  = entry_pages;

    assign key[i] = {score[i], ~expert[i]};
  end

  // Residency
  // A completion sets its bit one cycle late, in the first settling cycle,
  // to keep the entry lookup off the 64-way decode. No message is decided
  // before the settling cycles end, so the delay is never seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_load <= 1'b0;
    end else begin
      resident_load <= |complete_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (|complete_hit) begin
      resident_expert <= complete_expert;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (resident_load && resident_expert == 6'(e)) begin
          resident[e] <= 1'b1;
        end else if (is_retire && msg_expert == 6'(e)) begin
          resident[e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Ranking and fetch selection
  // ==========================================================================

  wde_queue_order #(
    .ENTRIES  (ENTRIES),
    .KEY_BITS (22)
  ) u_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .key     (key),
    .pending (valid & ~fetching),
    .best    (best),
    .worst   (worst)
  );

  always_comb begin
    best_expert = '0;
    best_base   = '0;
    best_pages  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      best_expert = best_expert | (best[i] ? expert[i] : 6'd0);
      best_base   = best_base | (best[i] ? base[i] : 28'd0);
      best_pages  = best_pages | (best[i] ? pages[i] : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_start <= 1'b0;
    end else begin
      fetch_start <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      fetch_expert <= best_expert;
      fetch_base   <= best_base;
      fetch_pages  <= best_pages;
    end
  end

endmodule
