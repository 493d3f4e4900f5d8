# ----------------------------------------------------------------------------
# views.tcl : timing view and parasitics of one corner
# ----------------------------------------------------------------------------

# Run through the flow's 'run' target with CORNERS set to the one corner, so
# that no other corner's Liberty is in the session. A view written with both
# loaded gets the slow clock-to-output at the fast corner.
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set master  $::env(DESIGN_NAME)
set stage   $::env(VIEW_STAGE)
file mkdir $views

source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Constraints without set_driving_cell. A driving cell on the clock port
# would be counted into every arc of the model.
set source [open $::env(BLOCK_SDC_FILE)]
set text [read $source]
close $source
set kept {}
set dropping 0
foreach line [split $text \n] {
  if {!$dropping && [regexp {^\s*set_driving_cell\M} $line]} { set dropping 1 }
  if {$dropping} {
    set dropping [regexp {\\$} $line]
    continue
  }
  lappend kept $line
}
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out

if {$stage eq "6_final"} {
  # Extraction with the platform's rules, read back at this corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$master.$corner.spef
  read_spef -corner $corner $views/$master.$corner.spef
  set ::clock_tree_built 1
} else {
  source $::env(LAYER_PARASITICS_FILE)

  # Before the tree every register hangs on the clock port, so its pin would
  # show the whole tree's load to the top. One root buffer stands in for the
  # tree that the block will build.
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$clock_net getName]] \
    -buffer_name floorplan_clock_root -net_name floorplan_clock_root_net
}
source $sdc
if {$stage eq "6_final"} {
  # A load set after the parasitics is timed wrongly until they are read again
  read_spef -corner $corner $views/$master.$corner.spef
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${master}_$corner -cell_name $master $views/$master.$corner.lib
source [file join [file dirname [info script]] arrivals.tcl]
write_arrivals $views/$master.$corner.arrivals
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$master.lef
}
puts "views: $views/$master.$corner.lib written from $stage"
