// ============================================================================
// wde_ahb_regs.sv   AHB-Lite register block
// ============================================================================

module wde_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        core_ready,
  input  logic        fetch_active,
  input  logic        command_busy,
  output logic        command_write,
  output logic        enable,
  input  logic        tile_event,
  input  logic        abort_event,
  input  logic        drop_event,
  input  logic        drop_batch,
  input  logic        response_event,
  input  logic        header_event,
  input  logic        code_event,
  input  logic        request_event
);

  // Register map
  localparam logic [2:0] CTRL   = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] ERR    = 3'd2;
  localparam logic [2:0] IRQ_EN = 3'd3;
  localparam logic [2:0] CMD    = 3'd4;
  localparam logic [2:0] TILES  = 3'd5;
  localparam logic [2:0] ABORTS = 3'd6;
  localparam logic [2:0] DROPS  = 3'd7;

  // Address phase
  logic        transfer;
  logic        misaligned;
  logic        command_target;
  logic        command_blocked;
  logic        address_error;

  // Data phase
  logic        data_valid;
  logic        data_write;
  logic        data_map;
  logic [2:0]  data_index;
  logic        data_error;
  logic        error_now;
  logic        error_second;
  logic        complete;
  logic        write;

  // Registers
  logic        ctrl_enable;
  logic [4:0]  irq_enable;
  logic [4:0]  err;
  logic [4:0]  err_set;
  logic [31:0] tiles;
  logic [31:0] aborts;
  logic [31:0] drops;
  logic        batch_pending;
  logic [2:0]  counter_clk;
  logic [31:0] read_data;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign misaligned = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // A command is refused while the core is in reset or the previous one is
  // still in its handshake, including one whose data phase is under way now.
  assign command_target  = ahb_hwrite & (ahb_haddr[7:5] == 3'b000) & (ahb_haddr[4:2] == CMD);
  assign command_blocked = ~core_ready | command_busy | command_write;
  assign address_error   = misaligned | (command_target & command_blocked);

  // These registers have no reset, so that an address phase taken while the
  // block is still leaving reset is held with wait states and not lost. The
  // bus is idle during reset, which clears data_valid.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_valid <= transfer;
      data_write <= ahb_hwrite;
      data_map   <= ahb_haddr[7:5] == 3'b000;
      data_index <= ahb_haddr[4:2];
      data_error <= address_error;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // OKAY in one cycle, ERROR in two, wait states while in reset
  assign error_now = data_valid & data_error & rst_n & ~error_second;
  assign complete  = data_valid & ~data_error & rst_n;
  assign write     = complete & data_write & data_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_now;
    end
  end

  assign ahb_hreadyout = ~(data_valid & ~rst_n) & ~error_now;
  assign ahb_hresp     = error_now | error_second;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  assign err_set = {request_event, code_event, header_event, response_event, drop_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      irq_enable  <= '0;
      err         <= '0;
      irq         <= 1'b0;
    end else begin
      if (write && data_index == CTRL) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      if (write && data_index == IRQ_EN) begin
        irq_enable <= ahb_hwdata[4:0];
      end
      if (write && data_index == ERR) begin
        err <= (err & ~ahb_hwdata[4:0]) | err_set;
      end else begin
        err <= err | err_set;
      end
      irq <= |(err & irq_enable);
    end
  end

  assign enable        = ctrl_enable;
  assign command_write = write & (data_index == CMD) & ahb_hwdata[0];

  // ==========================================================================
  // Event counters
  // ==========================================================================

  wde_clock_gate u_tiles_gate (
    .clk       (clk),
    .enable    (tile_event | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk[0])
  );

  wde_clock_gate u_aborts_gate (
    .clk       (clk),
    .enable    (abort_event | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk[1])
  );

  // A batch of dropped scores counts its first with the event and the other
  // 128 in the next cycle, from a register that takes the core's flag only
  // with the event.
  always_ff @(posedge clk) begin
    batch_pending <= drop_event & drop_batch;
  end

  wde_clock_gate u_drops_gate (
    .clk       (clk),
    .enable    (drop_event | batch_pending | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk[2])
  );

  always_ff @(posedge counter_clk[0]) begin
    if (!rst_n) begin
      tiles <= '0;
    end else begin
      tiles <= tiles + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[1]) begin
    if (!rst_n) begin
      aborts <= '0;
    end else begin
      aborts <= aborts + 32'd1;
    end
  end

  always_ff @(posedge counter_clk[2]) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops + (batch_pending ? 32'd128 : 32'd1);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (data_index)
      CTRL:    read_data = {31'd0, ctrl_enable};
      STATUS:  read_data = {30'd0, fetch_active, core_ready};
      ERR:     read_data = {27'd0, err};
      IRQ_EN:  read_data = {27'd0, irq_enable};
      TILES:   read_data = tiles;
      ABORTS:  read_data = aborts;
      DROPS:   read_data = drops;
      default: read_data = '0;
    endcase
  end

  assign ahb_hrdata = data_map ? read_data : 32'd0;

endmodule
