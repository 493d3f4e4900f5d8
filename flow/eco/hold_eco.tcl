# ----------------------------------------------------------------------------
# hold_eco.tcl : hold cells before named partition pins of a routed top
# ----------------------------------------------------------------------------

# HOLD_ECO_LIST names a file of lines "PIN COUNT": COUNT hold cells go in
# series on the top net just before partition input PIN. The wires of each
# net that changes are removed, and detailed_route routes them again on the
# top's existing routing.
source [file join [file dirname [info script]] .. top session.tcl]
set_thread_count $::env(NUM_CORES)

read_views
# HOLD_ECO_SOURCE is the built variant's top results folder, which is only read
read_db $::env(HOLD_ECO_SOURCE)/5_2_route.odb
source [file join [file dirname [info script]] .. top buffering.tcl]
source $::env(FASTROUTE_TCL)
read_guides $::env(HOLD_ECO_SOURCE)/5_1_grt.guide
global_route -start_incremental

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set source [open $::env(HOLD_ECO_LIST)]
set count 0
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    error "hold_eco: cannot read line '$line'"
  }
  lassign $line name cells
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} { error "hold_eco: no pin $name" }
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set i 0} {$i < $cells} {incr i} {
    set net [$iterm getNet]
    set load [sta::find_pin $name]
    if {$load eq "NULL" || $load eq ""} { error "hold_eco: timing has no pin $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    insert_buffer -buffer_cell $hold_cell -load_pins $load -location $location \
      -buffer_name hold_eco_$count -net_name hold_eco_net_$count
    if {[$iterm getNet] eq $net} {
      error "hold_eco: no cell went in before $name"
    }
    incr count
  }
  puts "hold_eco: $cells x $hold_cell before $name"
}
close $source
if {$count == 0} { error "hold_eco: no cell inserted" }

detailed_placement
check_placement
global_route -end_incremental
write_guides $::env(TOP_RESULTS)/5_1_grt.guide
detailed_route -output_drc $::env(TOP_REPORTS)/5_2_route_drc.rpt -verbose 1
puts "hold_eco: $count cells"
save_stage 5_2_route
