# ----------------------------------------------------------------------------
# final.tcl : fill, extraction and the top's views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
set_thread_count $::env(NUM_CORES)

read_views
read_db $::env(TOP_RESULTS)/5_2_route.odb

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction; the platform's rules describe one corner, so both corners'
# files hold the same parasitics.
set design $::env(DESIGN_NAME)
set views  $::env(TOP_VIEWS_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} { write_spef $views/$design.$corner.spef }

# Sign-off style timing on the extracted top
read_flow_constraints
foreach corner {slow fast} { read_spef -corner $corner $views/$design.$corner.spef }
report_stage 6_final
save_stage 6_final

# Physical-only cells have no timing view
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/$design.v
write_db      $views/$design.odb

# Placement picture without wires
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $views/$design.png
