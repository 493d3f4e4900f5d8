# ----------------------------------------------------------------------------
# repair.tcl : top setup and hold repair on the kept clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
set_thread_count $::env(NUM_CORES)

read_views
read_db $::env(TOP_RESULTS)/3_place.odb
read_flow_constraints
set_wire_estimates
source $::env(TOP_LAYER_RC)
source $::env(TOP_BUFFERING)
set_wire_rc -signal -layers [list $signal_layer_h $signal_layer_v]
set_max_transition  $max_slew [current_design]
set_max_capacitance $max_cap  [current_design]
estimate_parasitics -placement

# Setup
set_dont_use $::env(DONT_USE_CELLS)
top_repair -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# Hold with the estimator's delay cell, which the platform bars by default
repair_hold_by_mode $hold_cell

detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_repair
save_stage 4_repair
