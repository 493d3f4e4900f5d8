# ----------------------------------------------------------------------------
# buffering.tcl : top buffering settings for the estimator checks
# ----------------------------------------------------------------------------

set buffer_cell       BUFx4_ASAP7_75t_R
set hold_cell         HB1xp67_ASAP7_75t_R
set max_wire_length   200
set max_slew          60
set max_cap           40
set signal_layer_h    M5
set signal_layer_v    M4
