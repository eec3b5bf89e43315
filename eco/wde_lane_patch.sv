// ============================================================================
// wde_lane_patch.sv   Spare-cell logic of the lane's tile hold
// ============================================================================

// Ports carry nets of the release 1.2 lane as they are; eco/wde_lane_patch.map
// names each net.
module wde_lane_patch (
  input  logic tile_equal,
  input  logic available10,
  input  logic last_step,
  input  logic loaded,
  input  logic tile_arrived_n,
  output logic tile_arrived_d,
  output logic loaded_gate_n
);

  assign tile_arrived_d = ~tile_equal & ~available10;

  // The decoding tile's loaded flag stops the last step until the tile has
  // arrived
  assign loaded_gate_n = ~(loaded & (~last_step | ~tile_arrived_n));

endmodule
