// ============================================================================
// wde_stage.sv   Staging buffer partition
// ============================================================================

module wde_stage #(
  parameter int ROWS = 252
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [3:0]   wr_valid,
  input  logic [511:0] wr_data,
  input  logic [7:0]   wr_slot,
  input  logic [3:0]   wr_last,
  output logic [3:0]   buf_go,

  input  logic         ctl_tag_valid,
  input  logic [5:0]   ctl_tag_expert,
  input  logic [11:0]  ctl_tag_tile,
  input  logic         ctl_flush,
  input  logic         ctl_abort,
  input  logic [5:0]   ctl_abort_expert,
  output logic         sts_tile_done,

  input  logic         me_ready,
  output logic         me_valid,
  output logic         me_last,
  output logic [511:0] me_data,
  output logic [5:0]   me_expert,
  output logic [11:0]  me_tile,
  output logic         me_abort,
  output logic [5:0]   me_abort_expert
);

  logic [31:0]   lane_target;
  logic [511:0]  lane_data;
  logic [7:0]    lane_finish;
  logic [31:0]   lane_row;

  logic          flush_apply;
  logic          fill_next;
  logic          tile_full;
  logic          read_active;
  logic          read_buffer;
  logic [7:0]    read_row;
  logic          issue_first;
  logic          issue_last;
  logic          issue_abort;
  logic          head_tile;
  logic          head_marker;
  logic [5:0]    head_expert;
  logic [11:0]   head_number;
  logic [1023:0] read_data;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Lane write ports
  for (genvar k = 0; k < 4; k++) begin : g_port
    wde_stage_port u_port (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .wr_valid      (wr_valid[k]),
      .wr_data       (wr_data[128*k +: 128]),
      .wr_slot       (wr_slot[2*k +: 2]),
      .wr_last       (wr_last[k]),
      .flush_request (ctl_flush),
      .flush_apply   (flush_apply),
      .fill_next     (fill_next),
      .target        (lane_target[8*k +: 8]),
      .finish        (lane_finish[2*k +: 2]),
      .data          (lane_data[128*k +: 128]),
      .row           (lane_row[8*k +: 8])
    );
  end

  // Banks 0 to 3 form buffer 0, banks 4 to 7 buffer 1
  for (genvar j = 0; j < 8; j++) begin : g_bank
    wde_stage_bank #(
      .BUFFER (j / 4),
      .SLOT   (j % 4)
    ) u_bank (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .lane_target (lane_target),
      .lane_row    (lane_row),
      .lane_data   (lane_data),
      .read_active (read_active),
      .read_buffer (read_buffer),
      .read_row    (read_row),
      .read_data   (read_data[128*j +: 128])
    );
  end

  // Sequencing
  wde_stage_control #(
    .ROWS (ROWS)
  ) u_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .lane_finish   (lane_finish),
    .head_tile     (head_tile),
    .head_marker   (head_marker),
    .ctl_flush     (ctl_flush),
    .me_ready      (me_ready),
    .flush_apply   (flush_apply),
    .fill_next     (fill_next),
    .tile_full     (tile_full),
    .read_active   (read_active),
    .read_buffer   (read_buffer),
    .read_row      (read_row),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_abort   (issue_abort),
    .buf_go        (buf_go),
    .sts_tile_done (sts_tile_done)
  );

  // Tile tags and abort notices
  wde_stage_tags u_tags (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ctl_tag_valid    (ctl_tag_valid),
    .ctl_tag_expert   (ctl_tag_expert),
    .ctl_tag_tile     (ctl_tag_tile),
    .ctl_abort        (ctl_abort),
    .ctl_abort_expert (ctl_abort_expert),
    .flush_apply      (flush_apply),
    .tile_full        (tile_full),
    .pop              (issue_first | issue_abort),
    .head_tile        (head_tile),
    .head_marker      (head_marker),
    .head_expert      (head_expert),
    .head_number      (head_number)
  );

  // Matrix-engine port
  wde_stage_output u_output (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (read_active),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_abort     (issue_abort),
    .issue_buffer    (read_buffer),
    .issue_expert    (head_expert),
    .issue_tile      (head_number),
    .read_data       (read_data),
    .me_valid        (me_valid),
    .me_last         (me_last),
    .me_data         (me_data),
    .me_expert       (me_expert),
    .me_tile         (me_tile),
    .me_abort        (me_abort),
    .me_abort_expert (me_abort_expert)
  );

endmodule
