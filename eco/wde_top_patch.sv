// ============================================================================
// wde_top_patch.sv   Spare-cell logic of the batched drop count
// ============================================================================

// Ports carry nets of the release 1.2 top as they are, inverted ones too;
// eco/wde_top_patch.map names each net.
module wde_top_patch (
  // Core side of the drop crossing
  input  logic       send,
  input  logic       pending7_n,
  input  logic       pending_low_nonzero,
  input  logic       pending7_step,
  input  logic       pending_enable,
  input  logic       request_n,
  input  logic       event_batch_n,
  output logic       pending7_d,
  output logic       event_batch_d,

  // DROPS in the fabric domain
  input  logic       drop_event_n,
  input  logic       drops_enable,
  input  logic       batch_pending_n,
  input  logic       drops_low_carry,
  input  logic       drops_reset_n,
  input  logic [6:0] drops_n,
  input  logic [6:0] drops_step,
  output logic       batch_pending_d,
  output logic       drops_enable_batch,
  output logic       drops_low_carry_batch,
  output logic [6:0] drops_d
);

  logic batch_ready;
  logic batch_send;
  logic batch_add;

  // The count's top bit leaves its clock gate for the free-running clock, so
  // that a batch send can clear it in any cycle. The other bits count as
  // before.
  assign batch_ready = ~pending7_n & pending_low_nonzero;
  assign batch_send  = send & batch_ready;
  assign pending7_d  = ~batch_send & (pending_enable ? pending7_step : ~pending7_n);

  // The flag follows the batch condition while no request is up
  assign event_batch_d = request_n ? batch_ready : ~event_batch_n;

  // The cycle after a batch's event, DROPS adds 128: its clock gate opens,
  // the carry out of the low seven bits is forced and the low bits hold
  assign batch_pending_d       = ~drop_event_n & ~event_batch_n;
  assign batch_add             = ~batch_pending_n & drops_reset_n;
  assign drops_enable_batch    = drops_enable | ~batch_pending_n;
  assign drops_low_carry_batch = drops_low_carry | ~batch_pending_n;
  assign drops_d               = batch_add ? ~drops_n : drops_step;

endmodule
