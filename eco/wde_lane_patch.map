# ============================================================================
# wde_lane_patch.map   Ports of the lane's patch on the release 1.2 netlist
# ============================================================================

# Port                kind  release 1.2 pin or net
# prefix_tile == decode_tile, available[10], last_step and the decoding
# tile's loaded flag
in  tile_equal           net  _06438_
in  available10          net  _06421_
in  last_step            net  net1813
in  loaded               net  _08363_

# The new register, and the step condition's input that took loaded
flop tile_arrived core_clk eco_tile_arrived_n
in  tile_arrived_n       flop tile_arrived/QN
out tile_arrived_d       flop tile_arrived/D
out loaded_gate_n        sink _25923_/B
