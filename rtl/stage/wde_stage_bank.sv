// ============================================================================
// wde_stage_bank.sv   Crossbar column, bank register and bank
// ============================================================================

module wde_stage_bank #(
  parameter int BUFFER = 0,
  parameter int SLOT   = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  lane_target,
  input  logic [31:0]  lane_row,
  input  logic [511:0] lane_data,
  input  logic         read_active,
  input  logic         read_buffer,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic [3:0]   hit;
  logic         write;
  logic         read;
  logic [7:0]   write_row;
  logic [127:0] write_data;

  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_addr;
  logic [127:0] bank_data;
  logic         gated_clk;

  // Crossbar column
  always_comb begin
    write_row  = '0;
    write_data = '0;
    for (int k = 0; k < 4; k++) begin
      hit[k]     = lane_target[8*k + 4*BUFFER + SLOT];
      write_row  = write_row | ({8{hit[k]}} & lane_row[8*k +: 8]);
      write_data = write_data | ({128{hit[k]}} & lane_data[128*k +: 128]);
    end
  end

  assign write = |hit;
  assign read  = read_active & (read_buffer == 1'(BUFFER));

  // Bank register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable <= write | read;
      bank_write  <= write;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= write ? write_row : read_row;
  end

  wde_clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    bank_data <= write_data;
  end

  // Bank
  wde_bank_ram u_ram (
    .clk        (clk),
    .enable     (bank_enable),
    .write_en   (bank_write),
    .addr       (bank_addr),
    .write_data (bank_data),
    .read_data  (read_data)
  );

endmodule
