# ============================================================================
# wde_top_patch.map   Ports of the top's patch on the release 1.2 netlist
# ============================================================================

# Port                     kind  release 1.2 pin or net
# Core side: send, the count's top bit, its low bits not all zero, the top
# bit's next value, the enable of the count's clock gates and the request
in  send                   net   _04362_
in  pending7_n             pin   u_drop_event.pending[7]$_SDFFE_PP0P_/QN
in  pending_low_nonzero    net   _04359_
in  pending7_step          net   _09874_
in  pending_enable         net   _04372_
in  request_n              pin   u_drop_event.request$_SDFFE_PP0P_/QN
out pending7_d             sink  u_drop_event.pending[7]$_SDFFE_PP0P_/D

# The count's top bit moves to the free-running leaf of its clock gate
move u_drop_event.pending[7]$_SDFFE_PP0P_/CLK clknet_leaf_37_core_clk

# Core-clock logic is laid first, nearest its registers
first pending7_d event_batch_d batch_pending_d

# The new registers
flop event_batch core_clk eco_event_batch_n
in  event_batch_n          flop  event_batch/QN
out event_batch_d          flop  event_batch/D
flop batch_pending fab_clk eco_batch_pending_n
in  batch_pending_n        flop  batch_pending/QN
out batch_pending_d        flop  batch_pending/D

# DROPS: the drop event (inverted), its clock gate's enable, the AND of its
# low seven bits, the fabric reset and the low bits
in  drop_event_n           net   _04209_
in  drops_enable           net   _04210_
in  drops_low_carry        net   _05651_
in  drops_reset_n          net   net1547
in  drops_n[0]               pin   u_regs.drops[0]$_DFF_P_/QN
in  drops_n[1]               pin   u_regs.drops[1]$_DFF_P_/QN
in  drops_n[2]               pin   u_regs.drops[2]$_DFF_P_/QN
in  drops_n[3]               pin   u_regs.drops[3]$_DFF_P_/QN
in  drops_n[4]               pin   u_regs.drops[4]$_DFF_P_/QN
in  drops_n[5]               pin   u_regs.drops[5]$_DFF_P_/QN
in  drops_n[6]               pin   u_regs.drops[6]$_DFF_P_/QN
in  drops_step[0]            net   _05634_
in  drops_step[1]            net   _05637_
in  drops_step[2]            net   _05642_
in  drops_step[3]            net   _05645_
in  drops_step[4]            net   _05647_
in  drops_step[5]            net   _05650_
in  drops_step[6]            net   _05653_
out drops_enable_batch     sink  u_regs.u_drops_gate.u_icg/ENA
out drops_low_carry_batch  sink  _12258_/A,_12260_/B,_12262_/A1
out drops_d[0]               sink  u_regs.drops[0]$_DFF_P_/D
out drops_d[1]               sink  u_regs.drops[1]$_DFF_P_/D
out drops_d[2]               sink  u_regs.drops[2]$_DFF_P_/D
out drops_d[3]               sink  u_regs.drops[3]$_DFF_P_/D
out drops_d[4]               sink  u_regs.drops[4]$_DFF_P_/D
out drops_d[5]               sink  u_regs.drops[5]$_DFF_P_/D
out drops_d[6]               sink  u_regs.drops[6]$_DFF_P_/D
