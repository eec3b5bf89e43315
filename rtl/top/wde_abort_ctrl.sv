// ============================================================================
// wde_abort_ctrl.sv   Abort sequence, flush and abort notices
// ============================================================================

module wde_abort_ctrl #(
  parameter int GUARD_CYCLES = 8,
  parameter int NOTICE_ROOM  = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            trigger,
  input  logic            drained,
  input  logic            tile_end,
  input  logic            tile_done,
  input  logic [3:0]      notice_mask,
  input  logic [3:0][5:0] notice_expert,
  input  logic            notice_sent,
  output logic            active,
  output logic            flush,
  output logic            credit_restore,
  output logic            release_slots,
  output logic            ctl_abort,
  output logic [5:0]      ctl_abort_expert
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    TILES,
    FLUSH,
    GUARD,
    NOTIFY,
    RELEASE
  } state_t;

  state_t     state;
  logic       drained_q;
  logic [3:0] outstanding;
  logic [3:0] guard_count;
  logic [1:0] notice;
  logic       notice_sent_q;
  logic [2:0] waiting;
  logic       room;
  logic       enter;

  // Tiles forwarded completely but not yet full in the staging buffer. The
  // count is signed, because chunk lengths that overstate a tile's data let
  // the lanes fill its buffer before its last beat is forwarded. A cut in
  // between leaves the count below zero, and the sequence goes on.
  always_ff @(posedge clk) begin
    if (!rst_n || state == FLUSH) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(tile_end) - 4'(tile_done);
    end
  end

  // Notices waiting in the staging buffer
  // The staging buffer keeps tile tags and abort notices in one queue of
  // eight entries, and at most four tags: two for the buffers, and two for
  // tiles whose first beat has been forwarded while the lanes' FIFOs, which
  // hold fewer than a tile's words, wait for a buffer. The notices are kept
  // to the other four. A notice is counted from the cycle that enters it
  // until its me_abort has been registered here, so the count is never below
  // the queue's, and a further notice waits in NOTIFY while four are counted.
  assign room  = waiting != 3'(NOTICE_ROOM);
  assign enter = (state == NOTIFY) & notice_mask[notice] & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_sent_q <= 1'b0;
      waiting       <= '0;
    end else begin
      notice_sent_q <= notice_sent;
      waiting       <= waiting + 3'(enter) - 3'(notice_sent_q);
    end
  end

  // Sequence
  // The drain is taken as complete one cycle after the last burst leaves, so
  // that the last tile end and completion from the dispatcher are counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      drained_q   <= 1'b0;
      guard_count <= '0;
      notice      <= '0;
    end else begin
      drained_q <= drained;
      case (state)
        IDLE: begin
          if (trigger) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained && drained_q && !trigger) begin
            state <= TILES;
          end
        end
        TILES: begin
          if (outstanding == 4'd0 || outstanding[3]) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state       <= GUARD;
          guard_count <= 4'(GUARD_CYCLES - 1);
        end
        GUARD: begin
          guard_count <= guard_count - 4'd1;
          if (guard_count == 4'd0) begin
            state  <= NOTIFY;
            notice <= '0;
          end
        end
        NOTIFY: begin
          if (room || !notice_mask[notice]) begin
            notice <= notice + 2'd1;
            if (notice == 2'd3) begin
              state <= RELEASE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign active         = state != IDLE;
  assign credit_restore = state == GUARD;
  assign release_slots  = state == RELEASE;

  // Flush and notices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush     <= 1'b0;
      ctl_abort <= 1'b0;
    end else begin
      flush     <= state == FLUSH;
      ctl_abort <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (state == NOTIFY) begin
      ctl_abort_expert <= notice_expert[notice];
    end
  end

endmodule
