// ============================================================================
// wde_stage_control.sv   Buffer fill, send and grant sequencing
// ============================================================================

module wde_stage_control #(
  parameter int ROWS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  lane_finish,
  input  logic        head_tile,
  input  logic        head_marker,
  input  logic        ctl_flush,
  input  logic        me_ready,
  output logic        flush_apply,
  output logic        fill_next,
  output logic        tile_full,
  output logic        read_active,
  output logic        read_buffer,
  output logic [7:0]  read_row,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_abort,
  output logic [3:0]  buf_go,
  output logic        sts_tile_done
);

  // Grant point
  // buf_go is loaded at the edge at which the bank register takes read row
  // GRANT_ROW. Row GRANT_ROW + n is read n + 1 edges later, so the last row is
  // read 4 edges after the grant. The next tile's first word takes 5 edges
  // from the grant to the array (lane input register, lane output register,
  // stage input register, bank register, SRAM write) and is written in the
  // cycle after the last read. A top-level station on buf_go or wr_ would add
  // an edge, move the grant one row earlier and widen both flush windows.
  localparam int LAST_ROW    = ROWS - 1;
  localparam int GRANT_ROW   = ROWS - 4;
  localparam int RELEASE_ROW = GRANT_ROW - 1;

  logic            me_ready_q;
  logic [1:0][3:0] done;
  logic [1:0][3:0] finishing;
  logic [1:0]      complete;
  logic [1:0]      pending;
  logic [1:0]      held;
  logic [1:0]      granted;
  logic            grant_next;
  logic            send_next;

  logic            send_ready;
  logic            last_issue;
  logic            release_row;
  logic            start;
  logic            grant;

  // Buffer full detection
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        finishing[b][k] = lane_finish[2*k + b];
      end
      complete[b] = &(done[b] | finishing[b]);
    end
  end

  assign tile_full = |complete;

  // Send start
  // A buffer can start in the cycle its last word sits in the input register,
  // because that word reaches the array one edge before the first read. This
  // is what lets the next send follow the current one with no idle cycle.
  assign send_ready  = pending[send_next] | complete[send_next];
  assign last_issue  = read_active & (read_row == 8'(LAST_ROW));
  assign release_row = read_active & (read_row == 8'(RELEASE_ROW));
  assign start       = send_ready & me_ready_q & head_tile & (~read_active | last_issue);

  assign issue_first = read_active & (read_row == 8'd0);
  assign issue_last  = last_issue;
  assign issue_abort = head_marker & ~read_active;

  // Grant
  // buf_go stays low in the two cycles after ctl_flush, so that a lane that
  // clears on the flush edge or one edge later never keeps a stale grant.
  assign grant = ~held[grant_next] & ~granted[grant_next] & ~ctl_flush & ~flush_apply;

  // Ports and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      me_ready_q    <= 1'b0;
      flush_apply   <= 1'b0;
      sts_tile_done <= 1'b0;
      buf_go        <= '0;
    end else begin
      me_ready_q    <= me_ready;
      flush_apply   <= ctl_flush;
      sts_tile_done <= tile_full;
      buf_go        <= {4{grant}};
    end
  end

  // Read sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      read_row    <= '0;
      send_next   <= 1'b0;
    end else begin
      read_active <= start | (read_active & ~last_issue);
      read_row    <= (read_active & ~last_issue) ? read_row + 8'd1 : 8'd0;
      if (start) begin
        read_buffer <= send_next;
        send_next   <= ~send_next;
      end
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= '0;
      pending    <= '0;
      held       <= '0;
      granted    <= '0;
      fill_next  <= 1'b0;
      grant_next <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flush_apply || complete[b]) begin
          done[b] <= '0;
        end else begin
          done[b] <= done[b] | finishing[b];
        end
        pending[b] <= (pending[b] | complete[b]) & ~(start & (send_next == 1'(b)));
        held[b]    <= complete[b] | (held[b] & ~(release_row & (read_buffer == 1'(b))));
        if (flush_apply || complete[b]) begin
          granted[b] <= 1'b0;
        end else if (grant && grant_next == 1'(b)) begin
          granted[b] <= 1'b1;
        end
      end
      if (tile_full) begin
        fill_next <= complete[0];
      end
      if (flush_apply) begin
        grant_next <= fill_next;
      end else if (grant) begin
        grant_next <= ~grant_next;
      end
    end
  end

endmodule
