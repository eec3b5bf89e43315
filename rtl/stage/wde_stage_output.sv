// ============================================================================
// wde_stage_output.sv   Read pipeline and matrix-engine port registers
// ============================================================================

module wde_stage_output (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          issue_valid,
  input  logic          issue_first,
  input  logic          issue_last,
  input  logic          issue_abort,
  input  logic          issue_buffer,
  input  logic [5:0]    issue_expert,
  input  logic [11:0]   issue_tile,
  input  logic [1023:0] read_data,
  output logic          me_valid,
  output logic          me_last,
  output logic [511:0]  me_data,
  output logic [5:0]    me_expert,
  output logic [11:0]   me_tile,
  output logic          me_abort,
  output logic [5:0]    me_abort_expert
);

  // The address stage is the cycle in which the bank register holds a read,
  // and the array stage the cycle in which the SRAM outputs carry its data.
  logic        address_valid;
  logic        address_first;
  logic        address_last;
  logic        address_abort;
  logic        address_buffer;
  logic [5:0]  address_expert;
  logic [11:0] address_tile;

  logic        array_valid;
  logic        array_first;
  logic        array_last;
  logic        array_abort;
  logic [5:0]  array_expert;
  logic [11:0] array_tile;

  // Beat control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_abort <= 1'b0;
      array_valid   <= 1'b0;
      array_abort   <= 1'b0;
      me_valid      <= 1'b0;
      me_last       <= 1'b0;
      me_abort      <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      address_abort <= issue_abort;
      array_valid   <= address_valid;
      array_abort   <= address_abort;
      me_valid      <= array_valid;
      me_last       <= array_valid & array_last;
      me_abort      <= array_abort;
    end
  end

  always_ff @(posedge clk) begin
    address_first  <= issue_first;
    address_last   <= issue_last;
    address_buffer <= issue_buffer;
    array_first    <= address_first;
    array_last     <= address_last;
  end

  // Tag pipeline
  always_ff @(posedge clk) begin
    if (issue_first || issue_abort) begin
      address_expert <= issue_expert;
      address_tile   <= issue_tile;
    end
    if ((address_valid && address_first) || address_abort) begin
      array_expert <= address_expert;
      array_tile   <= address_tile;
    end
    if (array_valid && array_first) begin
      me_expert <= array_expert;
      me_tile   <= array_tile;
    end
    if (array_abort) begin
      me_abort_expert <= array_expert;
    end
  end

  // Data output register
  // The SRAM outputs go straight to the port register. Each 128-bit group has
  // its own clock gate and buffer select, to keep both local.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic         gated_clk;
    logic         array_buffer;
    logic [127:0] beat;

    always_ff @(posedge clk) begin
      array_buffer <= address_buffer;
    end

    wde_clock_gate u_gate (
      .clk       (clk),
      .enable    (array_valid),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat <= array_buffer ? read_data[128*(s+4) +: 128] : read_data[128*s +: 128];
    end

    assign me_data[128*s +: 128] = beat;
  end

endmodule
