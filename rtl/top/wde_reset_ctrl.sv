// ============================================================================
// wde_reset_ctrl.sv   Reset synchronizers and core reset pipeline
// ============================================================================

module wde_reset_ctrl (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       stage_rst_n,
  output logic       top_rst_n,
  output logic       fab_top_rst_n,
  output logic       core_rst_fab_n,
  output logic       fab_rst_core_n
);

  logic core_sync_n;
  logic core_pipe_n;
  logic fab_sync_n;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  wde_sync #(.WIDTH(1)) u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_sync_n)
  );

  // Distribution stages
  // Every destination is loaded from the same stage, so the partitions and the
  // top's own registers leave reset at the same edge.
  always_ff @(posedge core_clk) begin
    core_pipe_n <= core_sync_n;
  end

  always_ff @(posedge core_clk) begin
    lane_rst_n  <= {4{core_pipe_n}};
    stage_rst_n <= core_pipe_n;
    top_rst_n   <= core_pipe_n;
  end

  // Fabric reset seen by the core
  wde_sync #(.WIDTH(1)) u_fab_to_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_rst_core_n)
  );

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  wde_sync #(.WIDTH(1)) u_fab_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_sync_n)
  );

  assign fab_top_rst_n = fab_sync_n;

  // Core reset seen by the fabric
  wde_sync #(.WIDTH(1)) u_core_to_fab (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_fab_n)
  );

endmodule
