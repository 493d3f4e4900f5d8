# ----------------------------------------------------------------------------
# place.tcl : top floorplan on final views, net buffering
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
set_thread_count $::env(NUM_CORES)

# The floorplan, its clock tree and its grid come in whole; only the views
# change.
read_views
read_def $::env(TOP_FLOORPLAN)/floorplan.def
read_flow_constraints
set_wire_estimates

# Estimates on the layer RC that the flight estimate uses, fitted to the
# extracted reduced top. The platform's M4 capacitance is 2.3 times the
# fitted one and made repair buffer block outputs that extraction leaves
# under the slew limit.
source $::env(TOP_LAYER_RC)

# ============================================================================
# Electrical repair with the estimator's settings
# ============================================================================

source $::env(TOP_BUFFERING)
set_wire_rc -signal -layers [list $signal_layer_h $signal_layer_v]
set_max_transition  $max_slew [current_design]
set_max_capacitance $max_cap  [current_design]

# One buffer type, as the estimator plans it
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells $buffer_cell]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
