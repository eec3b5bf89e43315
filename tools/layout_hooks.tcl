# ============================================================================
# layout_hooks.tcl   Options of laypnr beyond OpenROAD's
# ============================================================================

# laypnr's hold repair also pads the ends that already meet the margin,
# which put about 3,600 needless buffers on the top's matrix-engine outputs
# (each end gained some 70 ps past a slack of 16 ps). Only the ends that
# miss the margin are repaired.
set hold_repair_options {-hold_missed_only}
