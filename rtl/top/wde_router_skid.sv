// ============================================================================
// wde_router_skid.sv   Two-entry registered buffer on the router link
// ============================================================================

module wde_router_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        rt_valid,
  output logic        rt_ready,
  input  logic [63:0] rt_data,
  output logic        msg_valid,
  output logic [63:0] msg_data,
  input  logic        msg_pop
);

  logic        ready_q;
  logic        accept;
  logic        head_valid;
  logic        spill_valid;
  logic        head_valid_next;
  logic        spill_valid_next;
  logic        load_head;
  logic        load_spill;
  logic        head_clk;
  logic        spill_clk;
  logic [63:0] head;
  logic [63:0] spill;

  // The port falls with the raw reset, before the synchronized reset arrives.
  assign rt_ready = ready_q & port_rst_n;
  assign accept   = rt_valid & ready_q;

  // The oldest message always sits in the head register, so the queue reads
  // it with no multiplexer in front of its compares.
  assign load_head  = spill_valid ? msg_pop : (accept & (msg_pop | ~head_valid));
  assign load_spill = accept & head_valid & ~(msg_pop & ~spill_valid);

  assign head_valid_next  = (head_valid & ~msg_pop) | spill_valid | accept;
  assign spill_valid_next = (spill_valid & ~msg_pop) | load_spill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      head_valid  <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      ready_q     <= ~spill_valid_next;
      head_valid  <= head_valid_next;
      spill_valid <= spill_valid_next;
    end
  end

  // Entries
  wde_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  wde_clock_gate u_spill_gate (
    .clk       (clk),
    .enable    (load_spill),
    .scan_en   (scan_en),
    .gated_clk (spill_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spill_valid ? spill : rt_data;
  end

  always_ff @(posedge spill_clk) begin
    spill <= rt_data;
  end

  assign msg_valid = head_valid;
  assign msg_data  = head;

endmodule
