// ============================================================================
// wde_fifo_ram.sv   128 x 128 two-port FIFO store
// ============================================================================

module wde_fifo_ram (
  input  logic         clk,
  input  logic         write_en,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic [6:0]   read_addr,
  output logic [127:0] read_data
);

  fakeregfile_128x64 u_low (
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_high (
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data[127:64])
  );

endmodule
