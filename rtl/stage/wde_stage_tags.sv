// ============================================================================
// wde_stage_tags.sv   Tile tag and abort notice queue
// ============================================================================

module wde_stage_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_tag_valid,
  input  logic [5:0]  ctl_tag_expert,
  input  logic [11:0] ctl_tag_tile,
  input  logic        ctl_abort,
  input  logic [5:0]  ctl_abort_expert,
  input  logic        flush_apply,
  input  logic        tile_full,
  input  logic        pop,
  output logic        head_tile,
  output logic        head_marker,
  output logic [5:0]  head_expert,
  output logic [11:0] head_number
);

  localparam int DEPTH = 8;

  logic              tag_valid_q;
  logic [5:0]        tag_expert_q;
  logic [11:0]       tag_tile_q;
  logic              abort_q;
  logic [5:0]        abort_expert_q;

  logic              entry_marker [DEPTH];
  logic [5:0]        entry_expert [DEPTH];
  logic [11:0]       entry_tile   [DEPTH];

  // Entries from head to settled belong to full tiles or are abort notices,
  // the rest to tiles still being written.
  logic [3:0]        head;
  logic [3:0]        settled;
  logic [3:0]        tail;
  logic [3:0]        tail_base;
  logic [3:0]        tag_slot;
  logic [3:0]        tail_next;
  logic              empty;

  // Control input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      abort_q     <= 1'b0;
    end else begin
      tag_valid_q <= ctl_tag_valid;
      abort_q     <= ctl_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_tag_valid) begin
      tag_expert_q <= ctl_tag_expert;
      tag_tile_q   <= ctl_tag_tile;
    end
    if (ctl_abort) begin
      abort_expert_q <= ctl_abort_expert;
    end
  end

  // Pointers
  // A flush drops the tags of tiles not yet full. An abort notice is written
  // at the end of the settled entries, which the flush that precedes it in
  // the abort sequence makes the tail. A tag in the same cycle follows it.
  assign tail_base = flush_apply ? settled : tail;
  assign tag_slot  = tail_base + 4'(abort_q);
  assign tail_next = tag_slot + 4'(tag_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= '0;
      settled <= '0;
      tail    <= '0;
    end else begin
      head    <= head + 4'(pop);
      settled <= settled + 4'(tile_full) + 4'(abort_q);
      tail    <= tail_next;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (abort_q && tail_base[2:0] == 3'(i)) begin
        entry_marker[i] <= 1'b1;
        entry_expert[i] <= abort_expert_q;
      end else if (tag_valid_q && tag_slot[2:0] == 3'(i)) begin
        entry_marker[i] <= 1'b0;
        entry_expert[i] <= tag_expert_q;
        entry_tile[i]   <= tag_tile_q;
      end
    end
  end

  // Head entry
  assign empty       = (head == tail);
  assign head_tile   = ~empty & ~entry_marker[head[2:0]];
  assign head_marker = ~empty & entry_marker[head[2:0]];
  assign head_expert = entry_expert[head[2:0]];
  assign head_number = entry_tile[head[2:0]];

endmodule
