# ----------------------------------------------------------------------------
# grt_views.tcl : views of one corner from global route
# ----------------------------------------------------------------------------

# Run through the flow's 'run' target with CORNERS set to the one corner, as
# views.tcl is. The block is not detail-routed, so its parasitics are the
# global router's estimate, written out as SPEF for the top and the judge.
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set master  $::env(DESIGN_NAME)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
  error "grt_views: $master has no global routes in 5_1_grt.odb"
}

# Constraints without set_driving_cell, for the reason given in views.tcl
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
set sdc $::env(OBJECTS_DIR)/grt_views_$corner.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out

# Parasitics
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $views/$master.$corner.spef
read_spef -corner $corner $views/$master.$corner.spef
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -library_name ${master}_$corner -cell_name $master $views/$master.$corner.lib
source [file join [file dirname [info script]] arrivals.tcl]
write_arrivals $views/$master.$corner.arrivals
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$master.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$master.v
  write_db $views/$master.odb
}
puts "grt_views: $views/$master.$corner.lib written from 5_1_grt"
