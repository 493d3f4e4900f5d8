# ----------------------------------------------------------------------------
# top_flow.tcl : top floorplan, clock tree and global route
# ----------------------------------------------------------------------------

foreach lef $::env(CASE_LEF) { read_lef $lef }
foreach lib $::env(CASE_LIBERTY) { read_liberty $lib }
read_verilog $::env(CASE_TOP)
link_design cluster_t
read_sdc $::env(CASE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# floorplan
initialize_floorplan -die_area {0 0 90 70} -core_area {2.16 2.16 87.84 67.84} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1

# partitions, one per orientation
place_macro -macro_name u_a0 -location {8 8}   -orientation R0
place_macro -macro_name u_a1 -location {8 40}  -orientation MX
place_macro -macro_name u_b0 -location {56 8}  -orientation MY
place_macro -macro_name u_b1 -location {56 40} -orientation R180
cut_rows -halo_width_x 2 -halo_width_y 2

# top cells
global_placement -skip_io -density 0.3
detailed_placement

# clock tree
# The uncore net is left to the mux because a second CTS run in one session
# fails on its buffer characterization.
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
  -clk_nets clk_core
set_propagated_clock [all_clocks]
detailed_placement

# top nets
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
write_guides $::env(CASE_GUIDES)
write_db $::env(CASE_ODB)
report_clock_latency
