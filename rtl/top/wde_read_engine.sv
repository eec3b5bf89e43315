// ============================================================================
// wde_read_engine.sv   AXI4 read issue and experts in flight
// ============================================================================

module wde_read_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  output logic            axi_arvalid,
  input  logic            axi_arready,
  output logic [39:0]     axi_araddr,
  input  logic            enable,
  output logic            fetch_request,
  output logic [1:0]      fetch_slot,
  input  logic            fetch_start,
  input  logic [5:0]      fetch_expert,
  input  logic [27:0]     fetch_base,
  input  logic [11:0]     fetch_pages,
  output logic            complete_valid,
  output logic [1:0]      complete_slot,
  output logic            abort_valid,
  output logic [3:0]      abort_slots,
  output logic [3:0]      requeue_slots,
  input  logic            retire_abort,
  input  logic [1:0]      retire_slot,
  input  logic            command_abort,
  output logic            burst_valid,
  output logic [1:0]      burst_slot,
  output logic            burst_last,
  input  logic            burst_pop,
  output logic [3:0]      slot_discard,
  output logic [3:0][5:0] slot_expert,
  input  logic [1:0]      beat_slot,
  input  logic            expert_done,
  input  logic            fault_valid,
  input  logic            fault_header,
  input  logic            cut_valid,
  input  logic [1:0]      cut_slot,
  input  logic [13:0]     cut_last,
  input  logic [3:0]      in_credit,
  input  logic [3:0]      pad_credit,
  input  logic            abort_active,
  input  logic            credit_restore,
  input  logic            release_slots,
  output logic            abort_trigger,
  output logic            drained,
  output logic [3:0]      notice_mask,
  output logic [3:0][5:0] notice_expert,
  output logic            event_response,
  output logic            event_header,
  output logic            event_request,
  output logic            fetch_active
);

  // Experts in flight, oldest at head
  logic [3:0]      valid;
  logic [3:0]      discard;
  logic [3:0]      aborted;
  logic [1:0]      head;
  logic [1:0]      tail;

  // Issue
  logic            issuing;
  logic [1:0]      issue_slot;
  logic [29:0]     address;
  logic [13:0]     issued;
  logic [13:0]     last_burst;
  logic            final_burst;
  logic            final_launch;
  logic            cut_now;
  logic            arvalid_q;
  logic            launch;
  logic            credit_ok;
  logic            start_ok;
  logic            start_reject;

  // Abort marking
  logic [3:0]      live;
  logic [3:0]      fault_hit;
  logic [3:0]      retire_hit;
  logic [3:0]      command_hit;
  logic [3:0]      hit;
  logic [3:0]      hit_ring;
  logic [3:0]      from_ring;
  logic [3:0]      discard_new;
  logic [3:0]      requeue_new;

  // Completion
  logic            done_hit;
  logic            done_take;

  // ==========================================================================
  // Abort marking
  // ==========================================================================

  // The expert hit and every expert fetched after it stop in one step. Only
  // the hit expert is reported as cut short, and the later ones go back to
  // the queue.
  assign live = valid & ~discard;

  always_comb begin
    fault_hit   = '0;
    retire_hit  = '0;
    command_hit = '0;
    for (int s = 0; s < 4; s++) begin
      fault_hit[s]   = live[s] & fault_valid & (beat_slot == 2'(s));
      retire_hit[s]  = live[s] & retire_abort & (retire_slot == 2'(s));
      command_hit[s] = live[s] & command_abort & (head == 2'(s));
    end
  end

  assign hit = fault_hit | retire_hit | command_hit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit_ring[p] = hit[2'(head + 2'(p))];
    end
  end

  assign from_ring[0] = hit_ring[0];
  assign from_ring[1] = |hit_ring[1:0];
  assign from_ring[2] = |hit_ring[2:0];
  assign from_ring[3] = |hit_ring[3:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      discard_new[s] = from_ring[2'(2'(s) - head)];
    end
  end

  // A selection that arrives during an abort is handed straight back
  assign start_reject = fetch_start & (abort_active | |hit);
  assign start_ok     = fetch_start & ~start_reject;

  always_comb begin
    requeue_new = discard_new & valid & ~discard & ~hit;
    for (int s = 0; s < 4; s++) begin
      if (start_reject && tail == 2'(s)) begin
        requeue_new[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid    <= 1'b0;
      abort_slots    <= '0;
      requeue_slots  <= '0;
      event_response <= 1'b0;
      event_header   <= 1'b0;
      event_request  <= 1'b0;
    end else begin
      abort_valid    <= |hit | start_reject;
      abort_slots    <= hit;
      requeue_slots  <= requeue_new;
      event_response <= |fault_hit & ~fault_header;
      event_header   <= |fault_hit & fault_header;
      event_request  <= |(retire_hit | command_hit);
    end
  end

  assign abort_trigger = |hit;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  // The dispatcher reports an expert's completion two cycles after its last
  // beat is accepted, from a beat that a hit in either of those cycles did
  // not discard in time. Such a completion is dropped: the expert stays
  // valid and aborted, so it gets its notice, and an abort and a completion
  // never both take effect.
  always_comb begin
    done_hit = 1'b0;
    for (int s = 0; s < 4; s++) begin
      done_hit = done_hit | ((beat_slot == 2'(s)) & (aborted[s] | hit[s]));
    end
  end

  assign done_take = expert_done & ~done_hit;

  always_ff @(posedge clk) begin
    if (!rst_n || release_slots) begin
      valid   <= '0;
      discard <= '0;
      aborted <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (start_ok && tail == 2'(s)) begin
          valid[s]   <= 1'b1;
          discard[s] <= 1'b0;
          aborted[s] <= 1'b0;
        end else begin
          if (done_take && beat_slot == 2'(s)) begin
            valid[s] <= 1'b0;
          end
          discard[s] <= discard[s] | (discard_new[s] & valid[s]);
          aborted[s] <= aborted[s] | hit[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start_ok && tail == 2'(s)) begin
        slot_expert[s] <= fetch_expert;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (release_slots) begin
      head <= tail;
    end else begin
      head <= head + 2'(done_take);
      tail <= tail + 2'(start_ok);
    end
  end

  assign slot_discard  = discard;
  assign fetch_slot    = tail;
  assign fetch_request = enable & ~issuing & ~abort_active & ~valid[tail];
  assign fetch_active  = |valid | issuing | abort_active;

  // Cut-short experts for the abort notices, oldest first
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      notice_mask[p]   = valid[2'(head + 2'(p))] & aborted[2'(head + 2'(p))];
      notice_expert[p] = slot_expert[2'(head + 2'(p))];
    end
  end

  // ==========================================================================
  // Burst issue
  // ==========================================================================

  // The dispatcher names the burst that holds the last tile's last beat as
  // soon as it reads that tile's header. Issue then stops at that burst, and
  // page padding that has not been requested yet is never read.
  assign cut_now      = cut_valid & issuing & (cut_slot == issue_slot);
  assign launch       = issuing & ~arvalid_q & credit_ok & ~abort_active & ~|hit & ~cut_now;
  assign final_burst  = issued == last_burst;
  assign final_launch = launch & final_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing   <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      if (|hit) begin
        issuing <= 1'b0;
      end else if (start_ok) begin
        issuing <= 1'b1;
      end else if (final_launch) begin
        issuing <= 1'b0;
      end
      if (launch) begin
        arvalid_q <= 1'b1;
      end else if (axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ok) begin
      issue_slot <= tail;
      address    <= {fetch_base, 2'b00};
      issued     <= '0;
      last_burst <= {fetch_pages, 2'b00} - 14'd1;
    end else begin
      if (launch) begin
        address <= address + 30'd1;
        issued  <= issued + 14'd1;
      end
      if (cut_now && cut_last >= issued && cut_last < last_burst) begin
        last_burst <= cut_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      axi_araddr <= {address, 10'd0};
    end
  end

  // The port falls with the raw reset, before the synchronized reset arrives.
  assign axi_arvalid = arvalid_q & port_rst_n;

  wde_burst_fifo u_bursts (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (launch),
    .push_slot  (issue_slot),
    .push_last  (final_burst),
    .pop        (burst_pop),
    .head_valid (burst_valid),
    .head_slot  (burst_slot),
    .head_last  (burst_last)
  );

  assign drained = ~burst_valid & ~arvalid_q;

  // ==========================================================================
  // Credits and completion
  // ==========================================================================

  wde_read_credits u_credits (
    .clk        (clk),
    .rst_n      (rst_n),
    .restore    (credit_restore),
    .launch     (launch),
    .in_credit  (in_credit),
    .pad_credit (pad_credit),
    .credit_ok  (credit_ok)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      complete_slot  <= '0;
    end else begin
      complete_valid <= done_take;
      complete_slot  <= beat_slot;
    end
  end

endmodule
