// ============================================================================
// wde_top.sv   Expert-weight decompression front-end
// ============================================================================

module wde_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         rt_valid,
  output logic         rt_ready,
  input  logic [63:0]  rt_data,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic         ahb_hwrite,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic         me_ready,
  output logic         me_valid,
  output logic         me_last,
  output logic [511:0] me_data,
  output logic [5:0]   me_expert,
  output logic [11:0]  me_tile,
  output logic         me_abort,
  output logic [5:0]   me_abort_expert
);

  // Must equal the lane's STREAMS
  localparam int STREAMS = 6;

  // Resets
  logic [3:0]       lane_rst_n;
  logic             stage_rst_n;
  logic             top_rst_n;
  logic             fab_top_rst_n;
  logic             core_rst_fab_n;
  logic             fab_rst_core_n;
  logic             core_clear_n;
  logic             fab_clear_n;

  // Router link and queue
  logic             msg_valid;
  logic [63:0]      msg_data;
  logic             msg_pop;
  logic             fetch_request;
  logic [1:0]       fetch_slot;
  logic             fetch_start;
  logic [5:0]       fetch_expert;
  logic [27:0]      fetch_base;
  logic [11:0]      fetch_pages;
  logic             complete_valid;
  logic [1:0]       complete_slot;
  logic             abort_valid;
  logic [3:0]       abort_slots;
  logic [3:0]       requeue_slots;
  logic             retire_abort;
  logic [1:0]       retire_slot;
  logic             score_drop;

  // Read engine and dispatcher
  logic             burst_valid;
  logic [1:0]       burst_slot;
  logic             burst_last;
  logic             burst_pop;
  logic [3:0]       slot_discard;
  logic [3:0][5:0]  slot_expert;
  logic [1:0]       beat_slot;
  logic             expert_done;
  logic             fault_valid;
  logic             fault_header;
  logic [3:0]       pad_credit;
  logic             tile_end;
  logic             cut_valid;
  logic [1:0]       cut_slot;
  logic [13:0]      cut_last;
  logic             fetch_active;
  logic             fetch_active_q;

  // Abort sequence
  logic             abort_trigger;
  logic             abort_active;
  logic             drained;
  logic             credit_restore;
  logic             release_slots;
  logic [3:0]       notice_mask;
  logic [3:0][5:0]  notice_expert;
  logic             flush;
  logic             ctl_abort;
  logic [5:0]       ctl_abort_expert;

  // Events and status
  logic             event_response;
  logic             event_header;
  logic             event_request;
  logic             tile_done_q;
  logic             tile_sent_q;
  logic             code_error_q;
  logic             command_abort;
  logic             command_busy;
  logic             command_write;
  logic             ctrl_enable;
  logic             enable_sync;
  logic             fetch_active_sync;
  logic             tile_event;
  logic             abort_event;
  logic             drop_event;
  logic             drop_batch;
  logic             response_event;
  logic             header_event;
  logic             code_event;
  logic             request_event;

  // Partition connections
  logic [3:0]       lane_in_valid;
  logic [511:0]     lane_in_data;
  logic [3:0]       lane_in_credit;
  logic [3:0]       lane_out_valid;
  logic [511:0]     lane_out_data;
  logic [7:0]       lane_out_slot;
  logic [3:0]       lane_out_last;
  logic [3:0]       lane_buf_go;
  logic [3:0]       lane_code_error;
  logic             ctl_tag_valid;
  logic [5:0]       ctl_tag_expert;
  logic [11:0]      ctl_tag_tile;
  logic             sts_tile_done;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wde_reset_ctrl u_reset (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .lane_rst_n     (lane_rst_n),
    .stage_rst_n    (stage_rst_n),
    .top_rst_n      (top_rst_n),
    .fab_top_rst_n  (fab_top_rst_n),
    .core_rst_fab_n (core_rst_fab_n),
    .fab_rst_core_n (fab_rst_core_n)
  );

  // Both halves of every handshake clear on either reset
  assign core_clear_n = top_rst_n & fab_rst_core_n;
  assign fab_clear_n  = fab_top_rst_n & core_rst_fab_n;

  // ==========================================================================
  // Prefetch queue
  // ==========================================================================

  wde_router_skid u_skid (
    .clk        (core_clk),
    .rst_n      (top_rst_n),
    .port_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .rt_valid   (rt_valid),
    .rt_ready   (rt_ready),
    .rt_data    (rt_data),
    .msg_valid  (msg_valid),
    .msg_data   (msg_data),
    .msg_pop    (msg_pop)
  );

  wde_prefetch_queue u_queue (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .msg_valid      (msg_valid),
    .msg_data       (msg_data),
    .msg_pop        (msg_pop),
    .fetch_request  (fetch_request),
    .fetch_slot     (fetch_slot),
    .fetch_start    (fetch_start),
    .fetch_expert   (fetch_expert),
    .fetch_base     (fetch_base),
    .fetch_pages    (fetch_pages),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .abort_valid    (abort_valid),
    .abort_slots    (abort_slots),
    .requeue_slots  (requeue_slots),
    .retire_abort   (retire_abort),
    .retire_slot    (retire_slot),
    .score_drop     (score_drop)
  );

  // ==========================================================================
  // Read engine
  // ==========================================================================

  wde_read_engine u_engine (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .port_rst_n     (core_rst_n),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .enable         (enable_sync),
    .fetch_request  (fetch_request),
    .fetch_slot     (fetch_slot),
    .fetch_start    (fetch_start),
    .fetch_expert   (fetch_expert),
    .fetch_base     (fetch_base),
    .fetch_pages    (fetch_pages),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .abort_valid    (abort_valid),
    .abort_slots    (abort_slots),
    .requeue_slots  (requeue_slots),
    .retire_abort   (retire_abort),
    .retire_slot    (retire_slot),
    .command_abort  (command_abort),
    .burst_valid    (burst_valid),
    .burst_slot     (burst_slot),
    .burst_last     (burst_last),
    .burst_pop      (burst_pop),
    .slot_discard   (slot_discard),
    .slot_expert    (slot_expert),
    .beat_slot      (beat_slot),
    .expert_done    (expert_done),
    .fault_valid    (fault_valid),
    .fault_header   (fault_header),
    .cut_valid      (cut_valid),
    .cut_slot       (cut_slot),
    .cut_last       (cut_last),
    .in_credit      (lane_in_credit),
    .pad_credit     (pad_credit),
    .abort_active   (abort_active),
    .credit_restore (credit_restore),
    .release_slots  (release_slots),
    .abort_trigger  (abort_trigger),
    .drained        (drained),
    .notice_mask    (notice_mask),
    .notice_expert  (notice_expert),
    .event_response (event_response),
    .event_header   (event_header),
    .event_request  (event_request),
    .fetch_active   (fetch_active)
  );

  // Sixteen beats of 64 bytes, incrementing, ID 0
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'd1;
  assign axi_arid    = 4'd0;

  // ==========================================================================
  // Chunk dispatcher
  // ==========================================================================

  wde_dispatcher #(
    .STREAMS (STREAMS)
  ) u_dispatcher (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .port_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .burst_valid    (burst_valid),
    .burst_slot     (burst_slot),
    .burst_last     (burst_last),
    .burst_pop      (burst_pop),
    .slot_discard   (slot_discard),
    .slot_expert    (slot_expert),
    .flush          (flush),
    .beat_slot      (beat_slot),
    .expert_done    (expert_done),
    .fault_valid    (fault_valid),
    .fault_header   (fault_header),
    .pad_credit     (pad_credit),
    .tile_end       (tile_end),
    .cut_valid      (cut_valid),
    .cut_slot       (cut_slot),
    .cut_last       (cut_last),
    .in_valid       (lane_in_valid),
    .in_data        (lane_in_data),
    .ctl_tag_valid  (ctl_tag_valid),
    .ctl_tag_expert (ctl_tag_expert),
    .ctl_tag_tile   (ctl_tag_tile)
  );

  // ==========================================================================
  // Abort sequence
  // ==========================================================================

  // Status pins arrive from across the block and are registered on arrival
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      tile_done_q  <= 1'b0;
      code_error_q <= 1'b0;
    end else begin
      tile_done_q  <= sts_tile_done;
      code_error_q <= |lane_code_error;
    end
  end

  wde_abort_ctrl u_abort (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .trigger          (abort_trigger),
    .drained          (drained),
    .tile_end         (tile_end),
    .tile_done        (tile_done_q),
    .notice_mask      (notice_mask),
    .notice_expert    (notice_expert),
    .notice_sent      (me_abort),
    .active           (abort_active),
    .flush            (flush),
    .credit_restore   (credit_restore),
    .release_slots    (release_slots),
    .ctl_abort        (ctl_abort),
    .ctl_abort_expert (ctl_abort_expert)
  );

  // ==========================================================================
  // Decoder lanes
  // ==========================================================================

  wde_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .in_valid       (lane_in_valid[0]),
    .in_data        (lane_in_data[127:0]),
    .in_credit      (lane_in_credit[0]),
    .out_valid      (lane_out_valid[0]),
    .out_data       (lane_out_data[127:0]),
    .out_slot       (lane_out_slot[1:0]),
    .out_last       (lane_out_last[0]),
    .buf_go         (lane_buf_go[0]),
    .ctl_flush      (flush),
    .sts_code_error (lane_code_error[0])
  );

  wde_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .in_valid       (lane_in_valid[1]),
    .in_data        (lane_in_data[255:128]),
    .in_credit      (lane_in_credit[1]),
    .out_valid      (lane_out_valid[1]),
    .out_data       (lane_out_data[255:128]),
    .out_slot       (lane_out_slot[3:2]),
    .out_last       (lane_out_last[1]),
    .buf_go         (lane_buf_go[1]),
    .ctl_flush      (flush),
    .sts_code_error (lane_code_error[1])
  );

  wde_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .in_valid       (lane_in_valid[2]),
    .in_data        (lane_in_data[383:256]),
    .in_credit      (lane_in_credit[2]),
    .out_valid      (lane_out_valid[2]),
    .out_data       (lane_out_data[383:256]),
    .out_slot       (lane_out_slot[5:4]),
    .out_last       (lane_out_last[2]),
    .buf_go         (lane_buf_go[2]),
    .ctl_flush      (flush),
    .sts_code_error (lane_code_error[2])
  );

  wde_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .in_valid       (lane_in_valid[3]),
    .in_data        (lane_in_data[511:384]),
    .in_credit      (lane_in_credit[3]),
    .out_valid      (lane_out_valid[3]),
    .out_data       (lane_out_data[511:384]),
    .out_slot       (lane_out_slot[7:6]),
    .out_last       (lane_out_last[3]),
    .buf_go         (lane_buf_go[3]),
    .ctl_flush      (flush),
    .sts_code_error (lane_code_error[3])
  );

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  wde_stage u_stage (
    .core_clk         (core_clk),
    .core_rst_n       (stage_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .wr_valid         (lane_out_valid),
    .wr_data          (lane_out_data),
    .wr_slot          (lane_out_slot),
    .wr_last          (lane_out_last),
    .buf_go           (lane_buf_go),
    .ctl_tag_valid    (ctl_tag_valid),
    .ctl_tag_expert   (ctl_tag_expert),
    .ctl_tag_tile     (ctl_tag_tile),
    .ctl_flush        (flush),
    .ctl_abort        (ctl_abort),
    .ctl_abort_expert (ctl_abort_expert),
    .sts_tile_done    (sts_tile_done),
    .me_ready         (me_ready),
    .me_valid         (me_valid),
    .me_last          (me_last),
    .me_data          (me_data),
    .me_expert        (me_expert),
    .me_tile          (me_tile),
    .me_abort         (me_abort),
    .me_abort_expert  (me_abort_expert)
  );

  // The top's own chains are stitched in layout
  assign scan_out[23:20] = 4'd0;

  // ==========================================================================
  // Register block and clock crossings
  // ==========================================================================

  // Registered before the synchronizer, so that no glitch crosses
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      fetch_active_q <= 1'b0;
    end else begin
      fetch_active_q <= fetch_active;
    end
  end

  // TILES counts sends that end, not buffers that fill. A buffer that fills
  // during a fabric reset is sent after it, and its me_last must be counted.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      tile_sent_q <= 1'b0;
    end else begin
      tile_sent_q <= me_last;
    end
  end

  wde_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (core_clk),
    .rst_n (top_rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  wde_sync #(.WIDTH(1)) u_active_sync (
    .clk   (fab_clk),
    .rst_n (fab_top_rst_n),
    .d     (fetch_active_q),
    .q     (fetch_active_sync)
  );

  wde_command_cross u_command (
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .command_in   (command_write),
    .busy         (command_busy),
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .command_out  (command_abort)
  );

  // Event counts
  wde_event_cross #(.COUNT_BITS(3)) u_tile_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (tile_sent_q),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (tile_event),
    .event_batch  ()
  );

  wde_event_cross #(.COUNT_BITS(3)) u_abort_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (ctl_abort),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (abort_event),
    .event_batch  ()
  );

  wde_event_cross #(.COUNT_BITS(8), .BATCH(1'b1)) u_drop_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (score_drop),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (drop_event),
    .event_batch  (drop_batch)
  );

  // Sticky error kinds need no count
  wde_event_cross #(.COUNT_BITS(1)) u_response_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (event_response),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (response_event),
    .event_batch  ()
  );

  wde_event_cross #(.COUNT_BITS(1)) u_header_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (event_header),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (header_event),
    .event_batch  ()
  );

  wde_event_cross #(.COUNT_BITS(1)) u_code_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (code_error_q),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (code_event),
    .event_batch  ()
  );

  wde_event_cross #(.COUNT_BITS(1)) u_request_event (
    .core_clk     (core_clk),
    .core_clear_n (core_clear_n),
    .event_in     (event_request),
    .fab_clk      (fab_clk),
    .fab_clear_n  (fab_clear_n),
    .event_out    (request_event),
    .event_batch  ()
  );

  wde_ahb_regs u_regs (
    .clk            (fab_clk),
    .rst_n          (fab_top_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .core_ready     (core_rst_fab_n),
    .fetch_active   (fetch_active_sync),
    .command_busy   (command_busy),
    .command_write  (command_write),
    .enable         (ctrl_enable),
    .tile_event     (tile_event),
    .abort_event    (abort_event),
    .drop_event     (drop_event),
    .drop_batch     (drop_batch),
    .response_event (response_event),
    .header_event   (header_event),
    .code_event     (code_event),
    .request_event  (request_event)
  );

endmodule
