# ----------------------------------------------------------------------------
# buffering.tcl : top net buffering settings
# ----------------------------------------------------------------------------

set buffer_cell       BUFx4_ASAP7_75t_R
set hold_cell         HB1xp67_ASAP7_75t_R
set max_wire_length   200
set max_slew          100
set max_cap           40
set signal_layer_h    M4
set signal_layer_v    M5
