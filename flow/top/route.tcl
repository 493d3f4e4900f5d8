# ----------------------------------------------------------------------------
# route.tcl : top global and detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
set_thread_count $::env(NUM_CORES)

read_views
read_db $::env(TOP_RESULTS)/4_repair.odb
read_flow_constraints
set_wire_estimates
source $::env(TOP_LAYER_RC)

# Global route
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Repair on routed wires
source $::env(TOP_BUFFERING)
set_max_transition  $max_slew [current_design]
set_max_capacitance $max_cap  [current_design]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells $buffer_cell]
repair_design -max_wire_length $max_wire_length
unset_dont_use [get_lib_cells BUF*]
set_dont_use $::env(DONT_USE_CELLS)
top_repair -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_hold_by_mode $hold_cell
detailed_placement

# The incremental router overflowed an edge counter after repair here
# (GRT-0229, usage 65535), so the repaired top is routed again from scratch.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/5_1_grt_congestion.rpt

write_guides $::env(TOP_RESULTS)/5_1_grt.guide
estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt

# Detailed route
detailed_route -output_drc $::env(TOP_REPORTS)/5_2_route_drc.rpt -verbose 1
save_stage 5_2_route
