# ----------------------------------------------------------------------------
# floorplan.tcl : placed and globally routed forwarded-clock top
# ----------------------------------------------------------------------------

foreach lef $::env(CASE_LEF) { read_lef $lef }
foreach lib $::env(CASE_LIBERTY) { read_liberty $lib }
read_verilog $::env(CASE_TOP)
link_design fwd_top
read_sdc $::env(CASE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# floorplan
initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1

# cells
global_placement -skip_io -density 0.3
detailed_placement

# top nets
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
write_guides $::env(CASE_GUIDES)
write_db $::env(CASE_ODB)
