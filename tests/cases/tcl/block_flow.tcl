# ----------------------------------------------------------------------------
# block_flow.tcl : quick placement, clock tree and parasitics of alpha
# ----------------------------------------------------------------------------

foreach lef $::env(CASE_LEF) { read_lef $lef }
foreach lib $::env(CASE_LIBERTY) { read_liberty $lib }
read_verilog $::env(CASE_NETLIST)
link_design alpha
read_sdc $::env(CASE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# floorplan
initialize_floorplan -die_area {0 0 14 14} -core_area {1.08 1.08 12.92 12.92} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# placement
global_placement -density 0.5
detailed_placement

# clock tree
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx2_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 2
set_propagated_clock [all_clocks]
detailed_placement

# route and parasitics
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(CASE_SPEF)
write_db $::env(CASE_ODB)
